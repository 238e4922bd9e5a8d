// Register block and crossing testbench
`timescale 1ps/1ps

module apb_registers_tb;

    localparam int ClkPeriod = 709;
    localparam int Quiet = 400000;

    int unsigned seed;
    string test;
    int pclk_period;
    int errors = 0;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b0;
    logic presetn = 1'b0;
    logic apb_reset;
    logic core_reset;

    logic [11:0] paddr = '0;
    logic psel = 1'b0;
    logic penable = 1'b0;
    logic pwrite = 1'b0;
    logic [31:0] pwdata = '0;
    logic [31:0] prdata;
    logic pready;
    logic pslverr;
    logic scan_en = 1'b0;
    logic config_valid;
    logic config_cancel;
    logic [31:0] config_diag_load;
    logic status_event = 1'b0;
    logic status_pivot_fail = 1'b0;
    logic [4:0] status_fail_column = '0;
    logic status_nonfinite = 1'b0;
    logic status_weight_sat = 1'b0;
    logic [15:0] status_solve_cycles = '0;

    reset_synchronizer u_core_reset (.clk(clk), .reset_n_in(rst_n), .reset_out(core_reset));
    reset_synchronizer u_apb_reset (.clk(pclk), .reset_n_in(presetn), .reset_out(apb_reset));

    apb_registers #(.LANES(6)) dut (
        .pclk(pclk), .apb_reset(apb_reset), .paddr(paddr), .psel(psel), .penable(penable), .pwrite(pwrite),
        .pwdata(pwdata), .prdata(prdata), .pready(pready), .pslverr(pslverr),
        .clk(clk), .core_reset(core_reset), .scan_en(scan_en),
        .config_valid(config_valid), .config_cancel(config_cancel), .config_diag_load(config_diag_load),
        .status_event(status_event), .status_pivot_fail(status_pivot_fail), .status_fail_column(status_fail_column),
        .status_nonfinite(status_nonfinite), .status_weight_sat(status_weight_sat),
        .status_solve_cycles(status_solve_cycles)
    );

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0t: %s", $time, message);
        if (errors > 20) begin
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    // Clocks with random phase and a slow drift between them
    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("test=%s", test)) test = "random";
        void'($urandom(seed));
        pclk_period = 10000 + 2 * ($urandom_range(0, 14) - 7);
        $display("seed %0d test %s pclk period %0d ps", seed, test, pclk_period);
    end

    initial begin
        #($urandom_range(1, ClkPeriod));
        forever begin
            clk = 1'b1;
            #(ClkPeriod / 2);
            clk = 1'b0;
            #(ClkPeriod - ClkPeriod / 2);
        end
    end

    initial begin
        #1;
        #($urandom_range(1, 10000));
        forever begin
            pclk = 1'b1;
            #(pclk_period / 2);
            pclk = 1'b0;
            #(pclk_period - pclk_period / 2);
        end
    end

    // Trace a window on request
    longint trace_from = 0;
    longint trace_to = 0;

    initial begin
        void'($value$plusargs("trace_from=%d", trace_from));
        void'($value$plusargs("trace_to=%d", trace_to));
    end

    always @(posedge pclk) if ($time > trace_from && $time < trace_to) begin
        $display("%0t psel %b en %b wr %b addr %h wdata %h reset %b diag %h gate %b", $time, psel, penable, pwrite, paddr, pwdata, apb_reset, dut.diag_load, dut.u_diag_load_gate.enable);
    end

    always @(dut.diag_load_clk or dut.diag_load or dut.u_diag_load_gate.u_icg.enable_latch or pclk) if ($time > trace_from && $time < trace_to) begin
        $display("  %0t pclk %b gclk %b latch %b diag %h en %b", $time, pclk, dut.diag_load_clk, dut.u_diag_load_gate.u_icg.enable_latch, dut.diag_load, dut.u_diag_load_gate.enable);
    end

    // Watchdog
    initial begin
        #20ms;
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
    end

    // ---------------------------------------------------------------- register model (pclk)
    logic m_cancel;
    logic [31:0] m_diag;
    logic m_pivot, m_nonfinite, m_sat;
    logic [4:0] m_column;
    logic [15:0] m_cycles, m_count;
    logic [31:0] expect_prdata = '0;
    logic expect_slverr = 1'b0;
    int same_cycle_clears = 0;

    // Configuration history: every register state that the core may adopt
    logic [32:0] history [$];
    longint history_time [$];
    int adopted = 0;

    // Status events sent and received
    logic [23:0] sent [int];
    longint sent_time [int];
    bit delivered [int];
    int last_sent = 0;
    int last_received = 0;
    longint core_reset_start [$];
    longint core_reset_end [$];
    longint apb_reset_start [$];
    longint apb_reset_end [$];

    function automatic logic [31:0] model_read(input logic [11:0] address);
        if (address[11:5] != 0) return 32'd0;
        case (address[4:2])
            3'd0: return 32'h4B454341;
            3'd1: return {31'd0, m_cancel};
            3'd2: return m_diag;
            3'd3: return {19'd0, m_column, 5'd0, m_sat, m_nonfinite, m_pivot};
            3'd4: return 32'd6;
            3'd5: return {16'd0, m_cycles};
            3'd6: return {16'd0, m_count};
            default: return 32'd0;
        endcase
    endfunction

    function automatic bit mapped(input logic [11:0] address);
        return address[11:5] == 0 && address[4:2] != 3'd7;
    endfunction

    always @(posedge pclk) begin
        logic write;
        logic received;
        logic [2:0] clear;
        logic [32:0] previous_state;
        previous_state = {m_cancel, m_diag};
        received = dut.event_received;

        // Expected outputs for the next cycle
        expect_prdata <= (psel && !pwrite && (!penable || apb_reset) && mapped(paddr)) ? model_read(paddr) : 32'd0;
        expect_slverr <= psel && (!penable || apb_reset) && !mapped(paddr);

        // Check the received message
        if (received && checking) begin
            check_message();
        end

        if (apb_reset) begin
            m_cancel = 1'b1;
            m_diag = 32'h3F800000;
            {m_pivot, m_nonfinite, m_sat} = '0;
            m_column = '0;
            m_cycles = '0;
            m_count = '0;
            if (history.size() == 0 || history[$] != {m_cancel, m_diag}) begin
                history.push_back({m_cancel, m_diag});
                history_time.push_back($time);
            end
        end else begin
            write = psel && penable && pwrite && mapped(paddr);
            clear = (write && paddr[4:2] == 3'd3) ? pwdata[2:0] : 3'd0;
            if (write && paddr[4:2] == 3'd1) m_cancel = pwdata[0];
            if (write && paddr[4:2] == 3'd2) m_diag = pwdata;
            if (received && (clear & {dut.message_weight_sat, dut.message_nonfinite, dut.message_pivot_fail}) != 0) begin
                same_cycle_clears++;
            end
            m_pivot = (m_pivot & !clear[0]) | (received & dut.message_pivot_fail);
            m_nonfinite = (m_nonfinite & !clear[1]) | (received & dut.message_nonfinite);
            m_sat = (m_sat & !clear[2]) | (received & dut.message_weight_sat);
            if (received) begin
                if (dut.message_pivot_fail) m_column = dut.message_fail_column;
                m_cycles = dut.message_solve_cycles;
                m_count = m_count + 16'd1;
            end
            if (write && (paddr[4:2] == 3'd1 || paddr[4:2] == 3'd2)) begin
                history.push_back({m_cancel, m_diag});
                history_time.push_back($time);
            end
        end
    end

    // Compare outputs and state in mid-cycle, once the first APB reset has acted
    bit apb_reset_seen = 0;
    bit checking = 0;

    always @(posedge pclk) begin
        checking <= apb_reset_seen;
        if (apb_reset === 1'b1) apb_reset_seen <= 1;
    end

    always @(negedge pclk) if (checking) begin
        if (pready !== !apb_reset) fail($sformatf("pready %b with apb_reset %b", pready, apb_reset));
        if (prdata !== expect_prdata) fail($sformatf("prdata %h, expected %h", prdata, expect_prdata));
        if (pslverr !== expect_slverr) fail($sformatf("pslverr %b, expected %b", pslverr, expect_slverr));
        if (!(psel && penable && !pwrite) && prdata !== 0) fail("prdata not zero outside a read access");
        if (!(psel && penable) && pslverr !== 1'b0) fail("pslverr outside an access phase");
        if (!apb_reset) begin
            if (dut.control_cancel !== m_cancel || dut.diag_load !== m_diag) fail($sformatf("configuration registers %b %h differ from the model %b %h", dut.control_cancel, dut.diag_load, m_cancel, m_diag));
            if ({dut.pivot_fail, dut.nonfinite, dut.weight_sat} !== {m_pivot, m_nonfinite, m_sat}) fail("sticky flags differ from the model");
            if (dut.fail_column !== m_column || dut.solve_cycles !== m_cycles || dut.batch_count !== m_count) fail("column, cycles or count differ from the model");
        end
    end

    // Track reset intervals
    always @(posedge clk) begin
        if (core_reset && (core_reset_start.size() == core_reset_end.size())) core_reset_start.push_back($time);
        if (!core_reset && (core_reset_start.size() > core_reset_end.size())) core_reset_end.push_back($time);
    end

    always @(posedge pclk) begin
        if (apb_reset && (apb_reset_start.size() == apb_reset_end.size())) apb_reset_start.push_back($time);
        if (!apb_reset && (apb_reset_start.size() > apb_reset_end.size())) apb_reset_end.push_back($time);
    end

    function automatic bit reset_near(input longint from, input longint to);
        for (int i = 0; i < core_reset_start.size(); i++) begin
            longint finish = (i < core_reset_end.size()) ? core_reset_end[i] : $time;
            if (core_reset_start[i] <= to && finish >= from) return 1;
        end
        for (int i = 0; i < apb_reset_start.size(); i++) begin
            longint finish = (i < apb_reset_end.size()) ? apb_reset_end[i] : $time;
            if (apb_reset_start[i] <= to && finish >= from) return 1;
        end
        return 0;
    endfunction

    // ---------------------------------------------------------------- status messages
    task automatic check_message();
        int id;
        logic [2:0] any;
        id = int'(dut.message_solve_cycles);
        if ($isunknown({dut.message_solve_cycles, dut.message_pivot_fail, dut.message_nonfinite, dut.message_weight_sat})) begin
            fail("unknown status message captured");
            return;
        end
        if (!sent.exists(id)) begin
            fail($sformatf("phantom status message %0d", id));
            return;
        end
        if (id <= last_received) begin
            fail($sformatf("status message %0d after %0d (duplicate or out of order)", id, last_received));
            return;
        end
        any = '0;
        for (int i = last_received + 1; i <= id; i++) begin
            if (sent.exists(i)) any |= {sent[i][23], sent[i][22], sent[i][21]};
        end
        if ((({dut.message_pivot_fail, dut.message_nonfinite, dut.message_weight_sat}) & ~any) != 0) fail($sformatf("message %0d carries a flag no event set", id));
        if ((({sent[id][23], sent[id][22], sent[id][21]}) & ~{dut.message_pivot_fail, dut.message_nonfinite, dut.message_weight_sat}) != 0) fail($sformatf("message %0d lost a flag", id));
        if (sent[id][23] && dut.message_fail_column !== sent[id][20:16]) fail($sformatf("message %0d column %0d, expected %0d", id, dut.message_fail_column, sent[id][20:16]));
        delivered[id] = 1;
        last_received = id;
    endtask

    // Every event is delivered once, unless a reset or a following event came close behind it
    task automatic check_events_delivered();
        for (int i = 1; i <= last_sent; i++) begin
            if (!delivered.exists(i)) begin
                bit merged;
                merged = sent_time.exists(i + 1) && (sent_time[i + 1] - sent_time[i] < 300000);
                if (!merged && !reset_near(sent_time[i], sent_time[i] + 250000)) fail($sformatf("status event %0d lost", i));
                delivered[i] = 1;
            end
        end
    endtask

    task automatic send_event(input bit pivot, input bit nonfinite, input bit sat);
        @(posedge clk);
        #1;
        last_sent++;
        status_event = 1'b1;
        status_pivot_fail = pivot;
        status_nonfinite = nonfinite;
        status_weight_sat = sat;
        status_fail_column = 5'($urandom_range(0, 17));
        status_solve_cycles = 16'(last_sent);
        sent[last_sent] = {pivot, nonfinite, sat, status_fail_column, status_solve_cycles};
        sent_time[last_sent] = $time;
        @(posedge clk);
        #1;
        status_event = 1'b0;
        status_pivot_fail = $urandom_range(0, 1);
        status_fail_column = 5'($urandom_range(0, 31));
        status_solve_cycles = 16'($urandom);
    endtask

    // ---------------------------------------------------------------- configuration (clk)
    longint max_latency = 0;
    bit measuring = 0;
    longint write_time [int];

    logic previous_reset = 1'b0;
    logic previous_valid = 1'b0;
    logic [32:0] previous_value = '0;

    bit core_reset_seen = 0;

    always @(negedge clk) begin
        logic [32:0] value;
        value = {config_cancel, config_diag_load};
        if (core_reset === 1'b1 && previous_reset === 1'b1) core_reset_seen = 1;
        if (!core_reset_seen) begin
            previous_reset = core_reset;
            previous_valid = 1'b0;
        end else begin
        if (core_reset === 1'b1 && previous_reset === 1'b1 && config_valid !== 1'b0) fail("config_valid during core reset");
        if (previous_valid === 1'b1 && $isunknown({config_valid, value})) fail("configuration unknown");
        if (config_valid === 1'b1 && (previous_valid !== 1'b1 || previous_value !== value)) begin
            int found = -1;
            for (int i = adopted; i < history.size(); i++) begin
                if (history[i] === value) begin
                    found = i;
                    break;
                end
            end
            if (found < 0) begin
                fail($sformatf("core adopted %h, not a register state at or after state %0d", value, adopted));
            end else begin
                if (measuring) begin
                    for (int i = adopted; i <= found; i++) begin
                        if (write_time.exists(i)) begin
                            if ($time - write_time[i] > max_latency) max_latency = $time - write_time[i];
                            write_time.delete(i);
                        end
                    end
                end
                adopted = found;
            end
        end
        previous_reset = core_reset;
        previous_valid = config_valid;
        previous_value = value;
        end
    end

    // ---------------------------------------------------------------- APB master
    int wait_states = 0;

    longint last_edge = -1;

    always @(posedge pclk) last_edge = $time;

    task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data);
        bit done;
        // Start just after a pclk edge
        if ($time != last_edge + 1) begin
            @(posedge pclk);
            #1;
        end
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = data;
        @(posedge pclk);
        #1;
        penable = 1'b1;
        done = 0;
        while (!done) begin
            @(negedge pclk);
            done = pready;
            @(posedge pclk);
            #1;
            if (!done) wait_states++;
        end
        psel = 1'b0;
        penable = 1'b0;
    endtask

    task automatic idle(input int cycles);
        psel = 1'b0;
        penable = 1'b0;
        paddr = 12'($urandom);
        pwrite = $urandom_range(0, 1);
        repeat (cycles) @(posedge pclk);
        #1;
    endtask

    task automatic random_access();
        logic [11:0] address;
        int kind = $urandom_range(0, 9);
        address = {7'd0, 3'($urandom_range(0, 7)), 2'($urandom)};
        if (kind == 0) address = 12'($urandom);
        apb($urandom_range(0, 1), address, (address[4:2] == 3'd3) ? 32'($urandom_range(0, 7)) : $urandom);
    endtask

    task automatic write_configuration();
        if ($urandom_range(0, 1)) apb(1, 12'h004, 32'($urandom_range(0, 1)));
        apb(1, 12'h008, $urandom);
        write_time[history.size() - 1] = $time;
    endtask

    // Wait for quiet, then the core must hold the register values
    task automatic check_converged(input string where);
        idle(1);
        #(Quiet);
        @(posedge pclk);
        #1;
        if (config_valid !== 1'b1 || {config_cancel, config_diag_load} !== {m_cancel, m_diag}) begin
            fail($sformatf("%s: core holds %b %b %h, registers %b %h", where, config_valid, config_cancel, config_diag_load, m_cancel, m_diag));
        end
        check_events_delivered();
    endtask

    // ---------------------------------------------------------------- resets
    task automatic pulse_presetn(input int cycles);
        @(posedge pclk);
        #($urandom_range(1, pclk_period - 1));
        presetn = 1'b0;
        repeat (cycles) @(posedge pclk);
        #($urandom_range(1, pclk_period - 1));
        presetn = 1'b1;
    endtask

    task automatic pulse_rst_n(input int cycles);
        @(posedge clk);
        #($urandom_range(1, ClkPeriod - 1));
        rst_n = 1'b0;
        repeat (cycles) @(posedge clk);
        #($urandom_range(1, ClkPeriod - 1));
        rst_n = 1'b1;
    endtask

    // ---------------------------------------------------------------- tests
    task automatic test_random();
        $display("test random: back-to-back accesses and events");
        measuring = 1;
        for (int round = 0; round < 300; round++) begin
            fork
                begin
                    repeat ($urandom_range(1, 6)) begin
                        if ($urandom_range(0, 2) == 0) write_configuration();
                        else random_access();
                    end
                    if ($urandom_range(0, 1)) idle($urandom_range(1, 20));
                end
                begin
                    if ($urandom_range(0, 3) == 0) begin
                        repeat ($urandom_range(0, 200)) @(posedge clk);
                        send_event($urandom_range(0, 1), $urandom_range(0, 1), $urandom_range(0, 1));
                    end
                end
            join
        end
        check_converged("random");
        measuring = 0;
        $display("longest write-to-core latency %0d ps (%0.1f pclk)", max_latency, real'(max_latency) / pclk_period);
    endtask

    // Clear a flag in the same cycle as its event is received
    task automatic test_same_cycle();
        $display("test same cycle: event meets a clear of its flag");
        for (int round = 0; round < 16; round++) begin
            bit [2:0] flags = 3'($urandom_range(1, 7));
            fork
                send_event(flags[2], flags[1], flags[0]);
                begin
                    while (!(dut.u_status.u_request_sync.first_stage && !dut.u_status.u_request_sync.data_out)) begin
                        @(posedge pclk);
                        #1;
                    end
                    apb(1, 12'h00C, 32'h7);
                    idle(1);
                end
            join
            idle(40);
            if ({m_pivot, m_nonfinite, m_sat} !== flags) fail($sformatf("flags %b after a same-cycle clear, expected %b", {m_pivot, m_nonfinite, m_sat}, flags));
            apb(0, 12'h00C, 0);
            apb(1, 12'h00C, 32'h7);
            idle(4);
        end
        if (same_cycle_clears < 16) fail($sformatf("only %0d same-cycle clears", same_cycle_clears));
        check_converged("same cycle");
    endtask

    // APB reset at each cycle offset of a transfer
    task automatic test_apb_reset_sweep();
        $display("test APB reset sweep");
        for (int offset = 0; offset < 24; offset++) begin
            fork
                write_configuration();
                send_event($urandom_range(0, 1), $urandom_range(0, 1), $urandom_range(0, 1));
            join
            idle(offset);
            fork
                pulse_presetn(4);
                begin
                    if ($urandom_range(0, 1)) write_configuration();
                end
            join
            first_access_after(1);
            check_converged($sformatf("APB reset offset %0d", offset));
        end
    endtask

    // Core reset at each cycle offset of a transfer
    task automatic test_core_reset_sweep();
        $display("test core reset sweep");
        for (int offset = 0; offset < 220; offset += 1) begin
            fork
                if (offset % 2 == 0) write_configuration();
                else send_event($urandom_range(0, 1), $urandom_range(0, 1), $urandom_range(0, 1));
                begin
                    repeat (offset) @(posedge clk);
                    pulse_rst_n(16);
                end
            join
            if (offset % 3 == 0) write_configuration();
            check_converged($sformatf("core reset offset %0d", offset));
        end
    endtask

    // Both resets at random offsets, and writes during a long core reset
    task automatic test_both_resets();
        $display("test both resets");
        for (int round = 0; round < 40; round++) begin
            write_configuration();
            fork
                send_event($urandom_range(0, 1), $urandom_range(0, 1), $urandom_range(0, 1));
                begin
                    repeat ($urandom_range(0, 150)) @(posedge clk);
                    pulse_rst_n(16 + $urandom_range(0, 3) * $urandom_range(0, 40));
                end
                begin
                    repeat ($urandom_range(0, 14)) @(posedge pclk);
                    pulse_presetn(4 + $urandom_range(0, 1) * $urandom_range(0, 6));
                    first_access_after($urandom_range(0, 1));
                end
            join
            check_converged($sformatf("both resets round %0d", round));
        end

        $display("test writes during a long core reset");
        wait_states = 0;
        fork
            pulse_rst_n(600);
            begin
                repeat (30) @(posedge clk);
                @(posedge pclk);
                #1;
                for (int i = 0; i < 7; i++) apb(1, 12'(4 * i), $urandom);
                write_configuration();
                for (int i = 0; i < 7; i++) apb(0, 12'(4 * i), 0);
            end
        join
        if (wait_states != 0) fail($sformatf("%0d wait states during a core reset", wait_states));
        check_converged("long core reset");
    endtask

    int first_access_hits = 0;

    // Access at the first cycle after a reset ends
    task automatic first_access_after(input bit setup_in_reset);
        wait (presetn === 1'b1);
        if (apb_reset !== 1'b1) begin
            @(posedge pclk);
            #1;
        end
        if (apb_reset !== 1'b1) return;
        first_access_hits++;
        while (1) begin
            @(posedge pclk);
            #1;
            // apb_reset falls at the next edge when the synchronizer's stretch is about to end
            if (setup_in_reset ? (dut.u_config.apb_reset && u_apb_reset.reset_n_sync && u_apb_reset.hold_first && u_apb_reset.hold_second) : !apb_reset) break;
        end
        if ($urandom_range(0, 1)) apb(0, 12'h008, 0);
        else apb(1, 12'h008, $urandom);
        apb(0, 12'h008, 0);
    endtask

    initial begin
        #2;
        // Start with both resets, on odd seeds together at their minimum lengths
        rst_n = 1'b0;
        presetn = 1'b0;
        if (seed % 2 == 1) begin
            fork
                begin
                    repeat (16) @(posedge clk);
                    #1;
                    rst_n = 1'b1;
                end
                begin
                    repeat (4) @(posedge pclk);
                    #1;
                    presetn = 1'b1;
                end
            join
        end else begin
            idle(6);
            presetn = 1'b1;
            #(20 * ClkPeriod);
            rst_n = 1'b1;
        end
        check_converged("power-up");
        if (test == "random" || test == "all") test_random();
        if (test == "same" || test == "all") test_same_cycle();
        if (test == "apb" || test == "all") test_apb_reset_sweep();
        if (test == "core" || test == "all") test_core_reset_sweep();
        if (test == "both" || test == "all") test_both_resets();
        $display("events sent %0d, same-cycle clears %0d, adopted states %0d, accesses right after an APB reset %0d", last_sent, same_cycle_clears, adopted, first_access_hits);
        if ((test == "apb" || test == "both") && first_access_hits < 10) fail("too few accesses right after an APB reset");
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

endmodule
