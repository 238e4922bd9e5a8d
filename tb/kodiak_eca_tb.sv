// Kodiak-ECA top-level testbench
`timescale 1ns/1ps

module kodiak_eca_tb;

  localparam int BATCH = 512;
  localparam int MAX_BATCHES = 48;
  localparam int MAX_SAMPLES = MAX_BATCHES * BATCH;
  localparam int MAX_SEGMENTS = 32;
  localparam int ACCUMULATIONS = 189;
  localparam int SOLVE_BOUND = 12000;
  localparam int APPLY_SLACK = 200;
  localparam longint STALL_LIMIT = 80000;
  localparam int CONFIG_MARGIN = 12;
  localparam int EVENT_SETTLE = 24;
  localparam int SWEEP_BATCHES = 4;
  localparam real PCLK_HALF = 5.0;
  localparam real PCLK_OFFSET = 3.137;
  localparam real APB_DRIVE = 2.5;
  localparam real APB_SAMPLE = 7.5;
  localparam real LINE_INTERVAL = 91.8;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] DIAG_LOAD_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] LANES_ADDRESS = 12'h010;
  localparam logic [11:0] SOLVE_CYCLES_ADDRESS = 12'h014;
  localparam logic [11:0] BATCH_COUNT_ADDRESS = 12'h018;

  localparam logic [31:0] ID_VALUE = 32'h4B45_4341;
  localparam logic [31:0] DIAG_LOAD_DEFAULT = 32'h3F80_0000;
  localparam logic [31:0] PIVOT_FAIL = 32'h0000_0001;

  localparam int PACE_FULL = 0;
  localparam int PACE_LINE = 1;
  localparam int PACE_RANDOM = 2;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURST = 2;
  localparam int LAST_PAUSE = 160;
  localparam int LATE_WRITE = 384;
  localparam int LATE_MARGIN = 64;
  localparam int LATE_RESET = 379;
  localparam int RESET_HOLD_EDGE = 3;
  localparam int RESET_END_EDGE = 5;
  localparam int CONFIG_MIN_CLK = 66;
  localparam int CONFIG_MAX_CLK = 76;
  localparam int CONFIG_MAX_PCLK = 12;
  localparam real PCLK_JITTER = 0.3;
  localparam int COUNT_TARGET = 64;
  localparam int SETTLE_TRIALS = 16;
  localparam real SETTLE_PERIOD = 0.709;
  localparam real ALIGN_WINDOW = 0.15;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire m_axis_tlast;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic scan_en = 1'b0;

  kodiak_eca dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out()
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real clk_period = 0.709;
  bit pclk_jitter = 1'b0;
  bit started = 1'b0;
  int errors = 0;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  // Vectors
  logic [63:0] input_words [MAX_SAMPLES];
  logic [31:0] output_words [MAX_SAMPLES];
  logic [31:0] noise_words [MAX_SAMPLES];
  logic [63:0] batch_words [MAX_BATCHES];
  bit check_noise = 1'b0;
  int batch_total = 0;
  int segment_total = 0;
  int segment_first [MAX_SEGMENTS];
  int segment_size [MAX_SEGMENTS];

  // Clock-domain state
  longint cycle = 0;
  longint pclk_cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_acted = 1'b0;
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  longint last_progress = 0;
  realtime clk_edge_time = 0;

  // Internal resets as the pins imply
  bit core_reset_held = 1'b0;
  bit apb_reset_known = 1'b0;
  bit apb_reset_held = 1'b0;
  longint core_release_cycle = -1;
  realtime core_release_time = 0;
  bit ready_awaited = 1'b0;
  bit ready_bound_applies = 1'b0;
  int ready_delay = -1;
  int ready_delay_min = -1;
  int ready_delay_max = -1;

  // Input stream
  int in_next = 0;
  int in_hold = 0;
  int in_end = 0;
  int in_pace = PACE_FULL;
  bit in_offering = 1'b0;
  bit in_ready_sampled = 1'b0;
  int in_gap = 0;
  bit pause_last = 1'b0;
  real line_due = 0.0;
  longint first_in_cycle [MAX_BATCHES];
  longint last_in_cycle [MAX_BATCHES];
  realtime last_in_time [MAX_BATCHES];
  int accepted_total = 0;

  // Output stream
  int out_next = 0;
  int out_end = 0;
  int out_ready_mode = READY_ALWAYS;
  int out_ready_percent = 100;
  bit out_holding = 1'b0;
  int out_phase_left = 0;
  longint stall_from = -1;
  longint stall_to = -1;
  bit out_valid_sampled = 1'b0;
  logic [31:0] out_data_sampled = '0;
  bit out_last_sampled = 1'b0;
  bit out_hold_expected = 1'b0;
  longint last_out_cycle = -1;
  longint first_valid_cycle [MAX_BATCHES];
  bit first_valid_tight [MAX_BATCHES];
  int emitted_total = 0;

  // Resets driven from the clock processes
  int core_reset_request = 0;
  int core_reset_next = -1;
  bit core_reset_release_first = 1'b0;
  int core_epoch = 0;
  event core_reset_done;
  int apb_reset_request = 0;
  event apb_reset_done;
  realtime apb_reset_fall_time = 0;

  // APB master
  bit apb_busy = 1'b0;
  realtime apb_idle_time = -1.0;
  realtime apb_edge_time = 0;
  int apb_wait_states = 0;

  // Register model
  logic [31:0] shadow_control = 32'h1;
  logic [31:0] shadow_load = DIAG_LOAD_DEFAULT;
  logic [2:0] expected_flags = '0;
  logic [4:0] expected_column = '0;
  logic [15:0] expected_solve = '0;
  logic [15:0] expected_count = '0;
  int lanes = 6;

  // Events and figures
  bit tracking = 1'b0;
  bit clear_after_event = 1'b0;
  bit auto_config = 1'b1;
  int event_batch = 0;
  int event_end = 0;
  int solve_register [MAX_BATCHES];
  int max_solve = 0;
  int apply_delay = -1;

  // Random numbers
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[40:9];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  // Failure report
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns (clk cycle %0d): %s", $realtime, cycle, message);
    $error("%s", message);
  endtask

  function automatic logic [31:0] batch_load(input int batch);
    return batch_words[batch][31:0];
  endfunction

  function automatic logic batch_cancel(input int batch);
    return batch_words[batch][32];
  endfunction

  function automatic logic [15:0] batch_status(input int batch);
    return batch_words[batch][63:48];
  endfunction

  // Vector loading
  task automatic load_vectors();
    string folder = {"tests/cases/", test_name, "/"};
    for (int b = 0; b < MAX_BATCHES; b++) begin
      batch_words[b] = '0;
      first_in_cycle[b] = -1;
      last_in_cycle[b] = -1;
      last_in_time[b] = 0;
      first_valid_cycle[b] = -1;
      first_valid_tight[b] = 1'b0;
      solve_register[b] = -1;
    end
    $readmemh({folder, "batch.hex"}, batch_words);
    $readmemh({folder, "input.hex"}, input_words);
    $readmemh({folder, "output.hex"}, output_words);
    if (test_name == "line_rate") begin
      $readmemh({folder, "noise.hex"}, noise_words);
      check_noise = 1'b1;
    end
    while (batch_total < MAX_BATCHES && batch_words[batch_total][40]) begin
      if (batch_words[batch_total][36]) begin
        segment_first[segment_total] = batch_total;
        segment_size[segment_total] = 0;
        segment_total++;
      end
      segment_size[segment_total - 1]++;
      batch_total++;
    end
    if (batch_total == 0) fail({"no vectors in ", folder});
    $display("loaded %0d batches in %0d segments from %s", batch_total, segment_total, folder);
  endtask

  // Clocks
  initial begin
    wait (started);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    real half;
    wait (started);
    #(PCLK_OFFSET);
    forever begin
      half = PCLK_HALF;
      if (pclk_jitter) half = PCLK_HALF + (random_below(601) - 300) / 1000.0;
      pclk = 1'b1;
      #(half);
      half = PCLK_HALF;
      if (pclk_jitter) half = PCLK_HALF + (random_below(601) - 300) / 1000.0;
      pclk = 1'b0;
      #(half);
    end
  end

  // Core clock process: handshakes at the rising edge, then drive and sample at the falling edge
  // The outputs are registered and none follows an input in the same cycle, so one time step serves both, which
  // saves a third of the simulation time.
  initial begin
    wait (started);
    forever begin
      @(posedge clk);
      clk_edge_time = $realtime;
      cycle++;
      if (rst_n) begin
        core_high_edges++;
        core_low_edges = 0;
      end else begin
        core_low_edges++;
        core_high_edges = 0;
      end
      if (core_low_edges >= 5) core_reset_acted = 1'b1;
      follow_core_reset();

      // Judge no handshake before the first reset has reached the ports, since the state is random until then
      if (core_reset_acted && s_axis_tvalid && in_ready_sampled) input_accepted();
      if (core_reset_acted && out_valid_sampled && m_axis_tready) output_accepted();
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("watchdog: no transfer for %0d cycles (input %0d, output %0d)", STALL_LIMIT, in_next,
                       out_next));
        last_progress = cycle;
      end

      #(clk_period * 0.5);
      drive_core_reset();
      drive_input();
      drive_output_ready();
      sample_core_ports();
    end
  end

  // Follow the internal core reset
  // rst_n changes between edges, so the synchronizer takes it at the next edge. The reset then holds from exactly
  // the 3rd edge after the fall and ends at exactly the 5th edge after the rise.
  task automatic follow_core_reset();
    if (!rst_n && core_low_edges == RESET_HOLD_EDGE) begin
      core_reset_held = 1'b1;
      ready_awaited = 1'b0;
    end
    if (rst_n && core_high_edges == RESET_END_EDGE && core_reset_held) begin
      core_reset_held = 1'b0;
      core_release_cycle = cycle;
      core_release_time = $realtime;
      ready_awaited = 1'b1;
      ready_bound_applies = apb_reset_known && !apb_reset_held;
    end
  endtask

  // Check the wait for a configuration after a core reset
  // s_axis_tready rises one cycle after config_valid, which comes at least CONFIG_MIN_CLK cycles after the reset
  // ends. With the register block out of reset it comes at most CONFIG_MAX_CLK clk plus CONFIG_MAX_PCLK pclk
  // cycles after, and the input FIFO is empty then.
  task automatic check_ready_wait();
    int delay = int'(cycle - core_release_cycle);
    real limit = (CONFIG_MAX_CLK + 1) * clk_period + CONFIG_MAX_PCLK * 2.0 * (PCLK_HALF + PCLK_JITTER);
    if (apb_reset_held) ready_bound_applies = 1'b0;
    if (s_axis_tready === 1'b1) begin
      ready_awaited = 1'b0;
      ready_delay = delay;
      $display("s_axis_tready rose %0d clk cycles after the core reset ended", delay);
      if (delay <= CONFIG_MIN_CLK) fail($sformatf("s_axis_tready rose %0d clk cycles after the core reset ended",
                                                  delay));
      if (ready_delay_min < 0 || delay < ready_delay_min) ready_delay_min = delay;
      if (delay > ready_delay_max) ready_delay_max = delay;
    end else if (ready_bound_applies && $realtime - core_release_time > limit) begin
      ready_awaited = 1'b0;
      fail($sformatf("s_axis_tready still low %0.1f ns after the core reset ended", $realtime - core_release_time));
    end
  endtask

  task automatic drive_core_reset();
    if (core_reset_request > 0) begin
      if (rst_n) begin
        rst_n = 1'b0;
        core_epoch++;
      end
      core_reset_request--;
      if (core_reset_request == 0) begin
        rst_n = 1'b1;
        in_offering = 1'b0;
        s_axis_tvalid = 1'b0;
        if (core_reset_next >= 0) begin_segment(core_reset_next, core_reset_release_first);
        ->core_reset_done;
      end
    end
  endtask

  task automatic input_accepted();
    int batch = in_next / BATCH;
    int index = in_next % BATCH;
    if (index == 0) first_in_cycle[batch] = cycle;
    if (index == BATCH - 1) begin
      last_in_cycle[batch] = cycle;
      last_in_time[batch] = $realtime;
    end
    in_next++;
    accepted_total++;
    in_offering = 1'b0;
    last_progress = cycle;
    if (in_pace == PACE_RANDOM && random_below(100) < 30) in_gap = 1 + random_below(12);

    // Hold back the last sample of the batch, so that the FIFO ahead of it and the solve latency vary
    if (pause_last && index == BATCH - 2) in_gap = random_below(LAST_PAUSE);
    if (in_pace == PACE_LINE) line_due = line_due + LINE_INTERVAL + (random_below(4001) - 2000) / 100.0;
  endtask

  task automatic drive_input();
    bit offer;
    if (!in_offering) begin
      offer = rst_n && in_next < in_hold && in_next < in_end;
      if (in_pace == PACE_LINE && real'(cycle) < line_due) offer = 1'b0;
      if (in_gap > 0) begin
        in_gap--;
        offer = 1'b0;
      end
      if (offer) begin
        in_offering = 1'b1;
        s_axis_tdata = input_words[in_next];
      end else begin
        s_axis_tdata = {random_next(), random_next()};
      end
    end
    s_axis_tvalid = in_offering;
  endtask

  task automatic drive_output_ready();
    bit ready = 1'b1;
    if (out_ready_mode == READY_RANDOM) ready = random_below(100) < out_ready_percent;

    // Alternate random readiness with stalls long enough to fill the output queue
    if (out_ready_mode == READY_BURST) begin
      if (out_phase_left == 0) begin
        out_holding = !out_holding;
        out_phase_left = out_holding ? 1 + random_below(60) : 1 + random_below(48);
      end
      out_phase_left--;
      ready = !out_holding && random_below(100) < out_ready_percent;
    end
    if (cycle >= stall_from && cycle < stall_to) ready = 1'b0;
    m_axis_tready = ready;
  endtask

  task automatic output_accepted();
    int batch = out_next / BATCH;
    int index = out_next % BATCH;
    logic [31:0] expected;
    logic [15:0] noise_i;
    logic [15:0] noise_q;
    int residual_i;
    int residual_q;
    last_progress = cycle;
    last_out_cycle = cycle;
    if (out_next >= out_end) begin
      fail($sformatf("output beat %0h beyond the expected stream (segment end %0d)", out_data_sampled, out_end));
      return;
    end
    expected = output_words[out_next];
    if (out_data_sampled !== expected) begin
      fail($sformatf("batch %0d output %0d: tdata %08h, expected %08h", batch, index, out_data_sampled, expected));
    end
    if (out_last_sampled !== (index == BATCH - 1)) begin
      fail($sformatf("batch %0d output %0d: tlast %0d", batch, index, out_last_sampled));
    end
    if (check_noise) begin
      noise_i = noise_words[out_next][15:0];
      noise_q = noise_words[out_next][31:16];
      residual_i = int'($signed(out_data_sampled[15:0])) - int'($signed(noise_i));
      residual_q = int'($signed(out_data_sampled[31:16])) - int'($signed(noise_q));
      if (residual_i > 1 || residual_i < -1 || residual_q > 1 || residual_q < -1) begin
        fail($sformatf("batch %0d output %0d: residual (%0d, %0d) above 1 LSB", batch, index, residual_i,
                       residual_q));
      end
    end
    out_next++;
    emitted_total++;
  endtask

  task automatic sample_core_ports();
    bit core_in_reset;
    int batch;

    // Check the stream rules of the previous cycle
    if (out_hold_expected) begin
      if (m_axis_tvalid !== 1'b1) fail("m_axis_tvalid fell before its beat was taken");
      else if (m_axis_tdata !== out_data_sampled || m_axis_tlast !== out_last_sampled)
        fail("m_axis_tdata or m_axis_tlast changed while the beat waited");
    end

    // Check the ports while the core is in reset, at power-up only once the state is no longer random
    core_in_reset = core_reset_held && core_reset_acted;
    if (core_in_reset && s_axis_tready !== 1'b0) fail("s_axis_tready high while the core is in reset");
    if (core_in_reset && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high while the core is in reset");
    if (cycle > 12 && (m_axis_tvalid === 1'bx || s_axis_tready === 1'bx)) fail("unknown stream handshake");
    if (m_axis_tvalid === 1'b1 && ^m_axis_tdata === 1'bx) fail("unknown m_axis_tdata in a valid beat");
    if (ready_awaited) check_ready_wait();

    in_ready_sampled = s_axis_tready;
    out_valid_sampled = m_axis_tvalid;
    out_data_sampled = m_axis_tdata;
    out_last_sampled = m_axis_tlast;
    out_hold_expected = m_axis_tvalid && !m_axis_tready && rst_n;

    // Record the first cycle that each batch's first output is offered
    if (m_axis_tvalid && out_next < out_end && out_next % BATCH == 0) begin
      batch = out_next / BATCH;
      if (first_valid_cycle[batch] < 0) begin
        first_valid_cycle[batch] = cycle;
        // An idle gap longer than the apply pipeline means that the batch waited for its weights
        first_valid_tight[batch] = last_out_cycle < cycle - longint'(APPLY_SLACK);
        check_solve_bound(batch);
      end
    end
  endtask

  // APB clock process: reset pin and port checks
  initial begin
    wait (started);
    forever begin
      @(posedge pclk);
      pclk_cycle++;
      if (presetn) begin
        apb_high_edges++;
        apb_low_edges = 0;
      end else begin
        apb_low_edges++;
        apb_high_edges = 0;
      end

      // Follow the internal APB reset, which takes presetn at the next edge like the core's
      if (!presetn && apb_low_edges == RESET_HOLD_EDGE) begin
        apb_reset_known = 1'b1;
        apb_reset_held = 1'b1;
      end
      if (presetn && apb_high_edges == RESET_END_EDGE) apb_reset_held = 1'b0;

      #(APB_DRIVE);
      if (apb_reset_request > 0) begin
        if (presetn) apb_reset_fall_time = $realtime;
        presetn = 1'b0;
        apb_reset_request--;
        if (apb_reset_request == 0) begin
          presetn = 1'b1;
          ->apb_reset_done;
        end
      end

      #(APB_SAMPLE - APB_DRIVE);
      sample_apb_ports();
    end
  end

  function automatic bit mapped(input logic [11:0] address);
    return address[11:2] <= 10'h006;
  endfunction

  task automatic sample_apb_ports();
    bit access = psel && penable;
    if (!apb_reset_known) return;
    if (pready === 1'bx || pslverr === 1'bx) fail("unknown pready or pslverr");
    if (apb_reset_held && pready !== 1'b0) begin
      fail($sformatf("pready high while the register block is in reset (presetn high for %0d edges)",
                     apb_high_edges));
    end
    if (!apb_reset_held && pready !== 1'b1) begin
      fail($sformatf("pready low outside reset (presetn high for %0d edges)", apb_high_edges));
    end
    if (pready && pslverr !== (access && !mapped(paddr))) begin
      fail($sformatf("pslverr %0d at address %03h (access %0d)", pslverr, paddr, access));
    end
    if (!(access && !pwrite) && prdata !== '0) fail($sformatf("prdata %08h outside a read access", prdata));
  endtask

  // APB master
  task automatic apb_acquire();
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
  endtask

  task automatic apb_release();
    apb_busy = 1'b0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    if ($realtime != apb_idle_time) begin
      @(posedge pclk);
      #(APB_DRIVE);
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : random_next();
    @(posedge pclk);
    #(APB_DRIVE);
    penable = 1'b1;
    apb_wait_states = 0;
    forever begin
      #(APB_SAMPLE - APB_DRIVE);
      if (pready === 1'b1) break;
      apb_wait_states++;
      if (apb_wait_states > 100) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
      @(posedge pclk);
      #(APB_DRIVE);
    end
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    apb_edge_time = $realtime;
    #(APB_DRIVE);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'(random_next());
    pwdata = random_next();
    apb_idle_time = $realtime;
    if (write) model_write(address, data);
  endtask

  task automatic model_write(input logic [11:0] address, input logic [31:0] data);
    case (address[11:2])
      CONTROL_ADDRESS[11:2]: shadow_control = {31'b0, data[0]};
      DIAG_LOAD_ADDRESS[11:2]: shadow_load = data;
      STATUS_ADDRESS[11:2]: expected_flags = expected_flags & ~data[2:0];
      default: ;
    endcase
  endtask

  function automatic logic [31:0] expected_register(input logic [11:0] address);
    case (address[11:2])
      ID_ADDRESS[11:2]: return ID_VALUE;
      CONTROL_ADDRESS[11:2]: return shadow_control;
      DIAG_LOAD_ADDRESS[11:2]: return shadow_load;
      STATUS_ADDRESS[11:2]: return {19'b0, expected_column, 5'b0, expected_flags};
      LANES_ADDRESS[11:2]: return 32'(lanes);
      SOLVE_CYCLES_ADDRESS[11:2]: return {16'b0, expected_solve};
      BATCH_COUNT_ADDRESS[11:2]: return {16'b0, expected_count};
      default: return '0;
    endcase
  endfunction

  task automatic apb_write_raw(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    apb_access(1'b1, address, data, read_data, error);
    if (error !== !mapped(address)) fail($sformatf("write to %03h: pslverr %0d", address, error));
  endtask

  task automatic apb_read_raw(input logic [11:0] address, output logic [31:0] read_data);
    logic error;
    apb_access(1'b0, address, '0, read_data, error);
    if (error !== !mapped(address)) fail($sformatf("read of %03h: pslverr %0d", address, error));
  endtask

  task automatic check_raw(input logic [11:0] address);
    logic [31:0] read_data;
    logic [31:0] expected = expected_register(address);
    apb_read_raw(address, read_data);
    if (read_data !== expected) begin
      fail($sformatf("register %03h reads %08h, expected %08h", address, read_data, expected));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_acquire();
    apb_write_raw(address, data);
    apb_release();
  endtask

  task automatic check_register(input logic [11:0] address);
    apb_acquire();
    check_raw(address);
    apb_release();
  endtask

  task automatic check_all_registers();
    logic [31:0] read_data;
    apb_acquire();
    apb_read_raw(LANES_ADDRESS, read_data);
    if (read_data < 3 || read_data > 8) fail($sformatf("LANES reads %0d", read_data));
    lanes = int'(read_data);
    for (int address = 0; address <= 12'h018; address += 4) check_raw(12'(address));
    apb_release();
  endtask

  task automatic pclk_wait(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic clk_wait(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Register map probes: aliases, unmapped offsets, read-only and reserved bits
  logic [11:0] unmapped_offsets [4] = '{12'h01C, 12'h020, 12'h400, 12'hFFC};

  task automatic probe_register_map();
    logic [31:0] read_data;
    logic error;
    $display("probing the register map");
    apb_acquire();
    apb_access(1'b0, 12'h003, '0, read_data, error);
    if (read_data !== ID_VALUE || error !== 1'b0) fail("ID read at offset 0x003 failed");
    apb_access(1'b0, 12'h00B, '0, read_data, error);
    if (read_data !== shadow_load || error !== 1'b0) fail("DIAG_LOAD read at offset 0x00B failed");
    foreach (unmapped_offsets[i]) begin
      apb_access(1'b0, unmapped_offsets[i], '0, read_data, error);
      if (error !== 1'b1 || read_data !== '0) fail($sformatf("read of unmapped %03h: pslverr %0d, data %08h",
                                                           unmapped_offsets[i], error, read_data));
      apb_access(1'b1, unmapped_offsets[i], 32'hFFFF_FFFF, read_data, error);
      if (error !== 1'b1) fail($sformatf("write to unmapped %03h: pslverr %0d", unmapped_offsets[i], error));
    end
    apb_write_raw(ID_ADDRESS, 32'h1234_5678);
    apb_write_raw(LANES_ADDRESS, 32'hFFFF_FFFF);
    apb_write_raw(SOLVE_CYCLES_ADDRESS, 32'hFFFF_FFFF);
    apb_write_raw(BATCH_COUNT_ADDRESS, 32'hFFFF_FFFF);
    apb_write_raw(STATUS_ADDRESS, 32'hFFFF_FFFF);
    for (int address = 0; address <= 12'h018; address += 4) check_raw(12'(address));
    apb_write_raw(CONTROL_ADDRESS, 32'hFFFF_FFFE);
    check_raw(CONTROL_ADDRESS);
    apb_write_raw(CONTROL_ADDRESS, 32'hFFFF_FFFF);
    check_raw(CONTROL_ADDRESS);
    apb_write_raw(DIAG_LOAD_ADDRESS, 32'hA5C3_0F96);
    check_raw(DIAG_LOAD_ADDRESS);
    apb_write_raw(DIAG_LOAD_ADDRESS, 32'h5A3C_F069);
    check_raw(DIAG_LOAD_ADDRESS);
    apb_write_raw(CONTROL_ADDRESS, 32'h1);
    apb_write_raw(DIAG_LOAD_ADDRESS, DIAG_LOAD_DEFAULT);
    for (int address = 0; address <= 12'h018; address += 4) check_raw(12'(address));
    apb_release();
    pclk_wait(CONFIG_MARGIN);
  endtask

  // Segments
  task automatic begin_segment(input int segment, input bit release_first);
    in_next = segment_first[segment] * BATCH;
    in_end = in_next + segment_size[segment] * BATCH;
    in_hold = release_first ? in_next + BATCH : in_next;
    out_next = in_next;
    out_end = in_end;
    event_batch = segment_first[segment];
    event_end = segment_first[segment] + segment_size[segment];
    line_due = real'(cycle);
  endtask

  task automatic configure_for(input int batch);
    bit wrote = 1'b0;
    apb_acquire();
    if (batch_cancel(batch) !== shadow_control[0]) begin
      apb_write_raw(CONTROL_ADDRESS, {31'b0, batch_cancel(batch)});
      wrote = 1'b1;
    end
    if (batch_load(batch) !== shadow_load) begin
      apb_write_raw(DIAG_LOAD_ADDRESS, batch_load(batch));
      wrote = 1'b1;
    end
    apb_release();
    if (wrote) pclk_wait(CONFIG_MARGIN);
  endtask

  // Release the batches of a segment one at a time, configuring each
  task automatic feed_segment(input int segment, input bit first_released);
    int epoch = core_epoch;
    int first = segment_first[segment] + (first_released ? 1 : 0);
    for (int b = first; b < segment_first[segment] + segment_size[segment] && b * BATCH < in_end; b++) begin
      wait (in_next >= b * BATCH || core_epoch != epoch);
      if (core_epoch != epoch) return;
      if (auto_config) configure_for(b);
      if (core_epoch != epoch) return;
      in_hold = (b + 1) * BATCH;
    end
  endtask

  task automatic wait_segment_done();
    wait (out_next >= out_end && event_batch >= event_end);
  endtask

  // Cut the running segment short after a number of batches
  task automatic limit_segment(input int batches);
    in_end = in_next + batches * BATCH;
    out_end = in_end;
    event_end = event_batch + batches;
  endtask

  // Forget the timing of a segment's batches before the segment runs again
  task automatic forget_segment(input int segment);
    for (int b = segment_first[segment]; b < segment_first[segment] + segment_size[segment]; b++) begin
      first_in_cycle[b] = -1;
      last_in_cycle[b] = -1;
      first_valid_cycle[b] = -1;
      first_valid_tight[b] = 1'b0;
      solve_register[b] = -1;
    end
  endtask

  // Status events
  task automatic handle_event();
    logic [31:0] latency;
    logic [15:0] status;
    int batch = event_batch;
    if (batch >= event_end) begin
      fail($sformatf("status event with no batch left to solve (BATCH_COUNT %0d)", expected_count + 1));
      batch = event_end - 1;
    end
    expected_count++;
    status = batch_status(batch);
    apb_read_raw(SOLVE_CYCLES_ADDRESS, latency);
    record_solve(batch, int'(latency));
    expected_solve = latency[15:0];
    expected_flags = expected_flags | status[2:0];
    if (status[0]) expected_column = status[12:8];
    check_raw(STATUS_ADDRESS);
    check_raw(SOLVE_CYCLES_ADDRESS);
    $display("batch %0d solved in %0d cycles, status %04h, BATCH_COUNT %0d", batch, latency, status, expected_count);
    event_batch = batch + 1;
    if (clear_after_event && expected_flags != 0) clear_flags();
  endtask

  task automatic clear_flags();
    logic [31:0] lowest = {29'b0, expected_flags & -expected_flags};
    apb_write_raw(STATUS_ADDRESS, lowest);
    check_raw(STATUS_ADDRESS);
    apb_write_raw(STATUS_ADDRESS, 32'hFFFF_FFF8);
    check_raw(STATUS_ADDRESS);
    apb_write_raw(STATUS_ADDRESS, 32'h7);
    check_raw(STATUS_ADDRESS);
  endtask

  task automatic poll_events();
    logic [31:0] count;
    forever begin
      wait (tracking);
      apb_acquire();
      if (tracking) begin
        apb_read_raw(BATCH_COUNT_ADDRESS, count);
        if (count[15:0] == expected_count + 16'd1 && count[31:16] == 0) handle_event();
        else if (count !== {16'b0, expected_count})
          fail($sformatf("BATCH_COUNT reads %0d, expected %0d or %0d", count, expected_count, expected_count + 1));
      end
      apb_release();
      pclk_wait(4);
    end
  endtask

  task automatic pause_tracking();
    tracking = 1'b0;
    wait (!apb_busy);
  endtask

  task automatic record_solve(input int batch, input int latency);
    solve_register[batch] = latency;
    if (latency > max_solve) max_solve = latency;
    if (latency > SOLVE_BOUND) fail($sformatf("batch %0d solve latency %0d above %0d", batch, latency, SOLVE_BOUND));
    if (latency < ACCUMULATIONS) fail($sformatf("batch %0d solve latency %0d below the read-out", batch, latency));
    check_solve_bound(batch);
  endtask

  // The first output of a batch can't come before its weights, so its delay bounds the solve latency
  function automatic void check_solve_bound(input int batch);
    int bound;
    if (first_valid_cycle[batch] < 0 || last_in_cycle[batch] < 0 || solve_register[batch] < 0) return;
    bound = int'(first_valid_cycle[batch] - last_in_cycle[batch]);
    if (solve_register[batch] > bound + 1) begin
      $display("BENCH FAIL: batch %0d SOLVE_CYCLES %0d above the port bound %0d", batch, solve_register[batch], bound);
      errors++;
      $error("SOLVE_CYCLES above the port bound");
    end
    if (first_valid_tight[batch] && bound > solve_register[batch] + APPLY_SLACK) begin
      $display("BENCH FAIL: batch %0d first output %0d cycles after its last sample, SOLVE_CYCLES %0d", batch, bound,
               solve_register[batch]);
      errors++;
      $error("SOLVE_CYCLES below the port bound");
    end
    if (first_valid_tight[batch] && bound > SOLVE_BOUND + APPLY_SLACK) begin
      $display("BENCH FAIL: batch %0d first output %0d cycles after its last sample", batch, bound);
      errors++;
      $error("port solve latency above the bound");
    end

    // From weights held to the first output, an idle apply lane takes the same number of cycles in every batch
    if (!first_valid_tight[batch]) return;
    if (apply_delay < 0) begin
      apply_delay = bound - solve_register[batch];
      $display("batch %0d first output %0d cycles after its weights", batch, apply_delay);
    end else if (bound - solve_register[batch] != apply_delay) begin
      $display("BENCH FAIL: batch %0d first output %0d cycles after its weights, %0d in earlier batches", batch,
               bound - solve_register[batch], apply_delay);
      errors++;
      $error("SOLVE_CYCLES off the port timing");
    end
  endfunction

  // Resets
  task automatic reset_core(input int length, input int next_segment, input bit release_first);
    core_reset_next = next_segment;
    core_reset_release_first = release_first;
    core_reset_request = length + 1;
    @(core_reset_done);
  endtask

  task automatic reset_apb(input int length);
    apb_reset_request = length + 1;
    @(apb_reset_done);
  endtask

  task automatic model_apb_reset();
    shadow_control = 32'h1;
    shadow_load = DIAG_LOAD_DEFAULT;
    expected_flags = '0;
    expected_column = '0;
    expected_solve = '0;
    expected_count = '0;
  endtask

  // Assert both resets from time zero, for the given lengths, and release them
  task automatic start_run(input int core_length, input int apb_length);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (core_length) @(posedge clk);
        #(clk_period * 0.25);
        rst_n = 1'b1;
      end
      begin
        repeat (apb_length) @(posedge pclk);
        #(APB_DRIVE);
        presetn = 1'b1;
      end
    join
    apb_idle_time = -1.0;
    pclk_wait(7);
    apb_wait_settled();
    fork
      poll_events();
    join_none
  endtask

  task automatic apb_wait_settled();
    wait (apb_high_edges >= 7);
  endtask

  // Runs
  task automatic run_plain(input int pace, input int ready_mode, input bit probe);
    start_run(20, 5);
    check_all_registers();
    if (probe) probe_register_map();
    in_pace = pace;
    out_ready_mode = ready_mode;
    tracking = 1'b1;
    begin_segment(0, 1'b0);
    feed_segment(0, 1'b0);
    wait_segment_done();
  endtask

  task automatic run_workload();
    longint first;
    longint last;
    real per_sample;
    run_plain(PACE_FULL, READY_ALWAYS, 1'b1);
    first = first_in_cycle[2];
    last = last_in_cycle[batch_total - 1];
    per_sample = real'(last - first) / real'((batch_total - 2) * BATCH - 1);
    $display("FIGURE sample_cycles %0.2f", per_sample);
    if (per_sample > $ceil(real'(ACCUMULATIONS) / lanes) + 0.5) begin
      fail($sformatf("sample_cycles %0.2f above the goal", per_sample));
    end
  endtask

  task automatic run_backpressure();
    start_run(20, 5);
    check_all_registers();
    in_pace = PACE_RANDOM;
    out_ready_mode = READY_BURST;
    out_ready_percent = 60;
    tracking = 1'b1;
    begin_segment(0, 1'b0);
    fork
      feed_segment(0, 1'b0);
      begin
        wait (first_valid_cycle[segment_first[0] + 1] >= 0);
        stall_from = cycle + 2;
        stall_to = stall_from + 25000;
        $display("m_axis_tready held low from cycle %0d to %0d", stall_from, stall_to);
      end
    join
    wait_segment_done();
  endtask

  task automatic run_configuration();
    logic [31:0] decoy = 32'h4A00_0000;
    start_run(20, 5);
    check_all_registers();
    auto_config = 1'b0;
    tracking = 1'b1;
    begin_segment(0, 1'b1);

    // Write the next batch's load in mid-batch
    wait (in_next >= 200);
    $display("mid-batch DIAG_LOAD write for batch 1");
    apb_write(DIAG_LOAD_ADDRESS, batch_load(1));
    in_hold = 2 * BATCH;

    // Write twice before one batch boundary, so that the second write counts
    wait (in_next >= BATCH + 500);
    $display("two DIAG_LOAD writes before batch 2");
    apb_acquire();
    apb_write_raw(DIAG_LOAD_ADDRESS, decoy);
    apb_write_raw(DIAG_LOAD_ADDRESS, batch_load(2));
    apb_release();
    pclk_wait(CONFIG_MARGIN);
    in_hold = 3 * BATCH;

    // Turn cancelling off for batch 3 and on again for batch 4, each in mid-batch
    wait (in_next >= 2 * BATCH + 100);
    $display("CONTROL.CANCEL = %0d for batch 3", batch_cancel(3));
    apb_write(CONTROL_ADDRESS, {31'b0, batch_cancel(3)});
    in_hold = 4 * BATCH;
    wait (in_next >= 3 * BATCH + 100);
    apb_write(CONTROL_ADDRESS, {31'b0, batch_cancel(4)});
    apb_write(DIAG_LOAD_ADDRESS, batch_load(4));
    in_hold = 5 * BATCH;

    // Write DIAG_LOAD and then CANCEL in the second half of a running batch
    late_write(4, DIAG_LOAD_ADDRESS, batch_load(5));
    in_hold = 6 * BATCH;
    late_write(5, CONTROL_ADDRESS, {31'b0, batch_cancel(6)});
    in_hold = 7 * BATCH;
    wait_segment_done();
  endtask

  // Write after sample 384 of a running batch
  // The write must end in the second half and leave far more than the crossing time before the next batch, so
  // that a configuration taken at sample 256 shows in the outputs of one of the two batches.
  task automatic late_write(input int batch, input logic [11:0] address, input logic [31:0] data);
    int position;
    wait (in_next >= batch * BATCH + LATE_WRITE);
    apb_write(address, data);
    position = in_next - batch * BATCH;
    $display("register %03h written for batch %0d at sample %0d of batch %0d", address, batch + 1, position, batch);
    if (position < LATE_WRITE || position > BATCH - LATE_MARGIN) begin
      fail($sformatf("bench: the late write for batch %0d ended at sample %0d", batch + 1, position));
    end
  endtask

  // Wait for a pclk edge shortly after a clk edge
  // Trials that start at the same phase of the two clocks differ only in their own offsets. Periods that keep the
  // phase outside the window hardly move it, so the wait then gives up after 64 pclk cycles.
  task automatic align_clocks();
    for (int attempt = 0; attempt < 64; attempt++) begin
      @(posedge pclk);
      if ($realtime - clk_edge_time < ALIGN_WINDOW * clk_period) break;
    end
  endtask

  // Sweep the end of a core reset over the arrival of a configuration transfer
  // Each trial ends the reset one clk cycle later against the same pclk edges, so the transfer from a DIAG_LOAD
  // write, or from the end of an overlapping APB reset, reaches the core one clk cycle earlier in relation to the
  // end of the reset. The sweep spans the first cycle in which the core may take a configuration, so
  // s_axis_tready must rise exactly CONFIG_MIN_CLK + 1 cycles after the reset in at least one trial.
  // The delays and SETTLE_TRIALS are laid out for a clk period of SETTLE_PERIOD, and both follow the period. The
  // transfer leaves the register block on a pclk edge about transfer_pclk pclk cycles after the aligned edge,
  // and the core may take it a fixed number of clk cycles after the reset ends, so the trial that meets the first
  // cycle allowed moves by that time counted in clk cycles: the start moves by the difference, and goes no lower
  // than zero. The trials span the same time as SETTLE_TRIALS at SETTLE_PERIOD, more than a pclk cycle, so the
  // sweep holds that trial and the two after it at any period from 600 to 800 ps. At SETTLE_PERIOD the start is
  // core_delay and there are SETTLE_TRIALS trials.
  task automatic sweep_settle(input bit apb_reset_too, input int core_delay, input int transfer_delay,
                              input int transfer_pclk);
    int shortest = -1;
    int first_trial = -1;
    real transfer_time = transfer_pclk * 2.0 * PCLK_HALF;
    int start = core_delay + int'($floor(transfer_time / clk_period + 0.5))
                - int'($floor(transfer_time / SETTLE_PERIOD + 0.5));
    int trials = int'($ceil(SETTLE_TRIALS * SETTLE_PERIOD / clk_period - 0.001));
    if (start < 0) start = 0;
    $display("core reset end swept over %0s, %0d trials from a delay of %0d clk cycles",
             apb_reset_too ? "an APB reset" : "a DIAG_LOAD write", trials, start);
    for (int trial = 0; trial < trials; trial++) begin
      pclk_wait(CONFIG_MARGIN);
      align_clocks();
      fork
        begin
          clk_wait(start + trial);
          reset_core(16, -1, 1'b0);
        end
        begin
          pclk_wait(transfer_delay);
          if (apb_reset_too) begin
            reset_apb(4);
            model_apb_reset();
            apb_idle_time = -1.0;
          end else begin
            apb_write(DIAG_LOAD_ADDRESS, shadow_load);
          end
        end
      join
      wait (core_high_edges > RESET_END_EDGE);
      wait (!ready_awaited);
      if (shortest < 0 || ready_delay < shortest) shortest = ready_delay;
      if (first_trial < 0 && ready_delay == CONFIG_MIN_CLK + 1) first_trial = trial;
    end
    $display("shortest wait for a configuration: %0d clk cycles", shortest);
    $display("first cycle allowed taken in trial %0d", first_trial);
    if (shortest > CONFIG_MIN_CLK + 1) begin
      fail($sformatf("no trial took a configuration in the first cycle allowed (shortest wait %0d clk cycles)",
                     shortest));
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] read_data;
    int emitted;
    int last;
    int position;
    start_run(20, 5);
    check_all_registers();

    // Hold the core in reset and write every register back to back
    $display("long core reset with APB writes");
    fork
      reset_core(300, -1, 1'b0);
      begin
        wait (core_low_edges >= 6);
        apb_acquire();
        for (int address = 0; address <= 12'h018; address += 4) begin
          apb_write_raw(12'(address), expected_register(12'(address)) | (12'(address) == STATUS_ADDRESS ? 32'h7 : 32'h0));
          if (apb_wait_states != 0) fail("APB write during core reset had wait states");
        end
        for (int address = 0; address <= 12'h018; address += 4) check_raw(12'(address));
        apb_release();
      end
    join
    clk_wait(8);

    // Take a configuration in the first cycle allowed after a core reset alone and after both resets
    // At 709 ps the delays put the transfer into that cycle in trial 7, and into the two cycles before it in trials
    // 8 and 9. At other periods the start follows the period and the trial moves by one or two, except at the
    // longest periods, where the DIAG_LOAD sweep starts at zero and the trial comes sooner.
    sweep_settle(1'b0, 7, 3, 7);
    sweep_settle(1'b1, 49, 0, 10);

    // Stream the first segment, loading DIAG_LOAD for its second batch in mid-batch
    auto_config = 1'b0;
    tracking = 1'b1;
    begin_segment(0, 1'b1);
    wait (in_next >= 200);
    apb_write(DIAG_LOAD_ADDRESS, batch_load(segment_first[0] + 1));
    in_hold = in_end;

    // Reset the core at minimum length while batch 0 is emitted and batch 1 arrives
    wait (out_next >= 100 && event_batch >= 1);
    pause_tracking();
    emitted = emitted_total;
    $display("core reset of 16 cycles at input %0d, output %0d", in_next, out_next);
    if (batch_load(segment_first[1]) !== shadow_load) fail("bench: the next segment expects another load");
    fork
      reset_core(16, 1, 1'b1);
      begin
        @(posedge pclk);
        apb_acquire();
        apb_write_raw(CONTROL_ADDRESS, shadow_control);
        if (apb_wait_states != 0) fail("APB write during core reset had wait states");
        apb_release();
      end
    join

    // Access both sides in the first cycle after the reset
    apb_acquire();
    check_raw(DIAG_LOAD_ADDRESS);
    check_raw(BATCH_COUNT_ADDRESS);
    apb_release();
    tracking = 1'b1;
    fork
      feed_segment(1, 1'b1);
    join_none

    // Reset the core again in the second half of a batch, after a DIAG_LOAD write for the next segment
    // Sample 379 has every index bit set that the first reset, near sample 134, leaves clear.
    last = segment_first[1] + segment_size[1] - 1;
    wait (in_next >= last * BATCH + LATE_RESET - 8 && out_next >= last * BATCH && event_batch >= last);
    apb_write(DIAG_LOAD_ADDRESS, batch_load(segment_first[2]));
    wait (in_next >= last * BATCH + LATE_RESET);
    pause_tracking();
    position = in_next - last * BATCH;
    $display("core reset of 16 cycles at sample %0d of batch %0d", position, last);
    reset_core(16, 2, 1'b1);
    if (position < BATCH / 2 || position > BATCH - LATE_MARGIN) fail($sformatf("bench: core reset at sample %0d",
                                                                            position));
    check_register(DIAG_LOAD_ADDRESS);
    tracking = 1'b1;
    wait_segment_done();
    if (emitted < 100) fail("too few outputs before the core reset");
  endtask

  task automatic run_apb_reset();
    int accepted;
    logic [31:0] read_data;
    logic error;
    start_run(20, 5);
    check_all_registers();
    tracking = 1'b1;
    begin_segment(0, 1'b0);
    fork
      feed_segment(0, 1'b0);
    join_none

    // Reset the register block in mid-batch, after batch 0's event
    wait (in_next >= BATCH + 400 && event_batch >= 1);
    pause_tracking();
    accepted = accepted_total;
    $display("APB reset of 4 cycles at input %0d, output %0d", in_next, out_next);
    apb_busy = 1'b1;
    reset_apb(4);
    model_apb_reset();

    // Start a read in the first cycle after the reset, which waits for pready
    apb_idle_time = $realtime;
    apb_access(1'b0, ID_ADDRESS, '0, read_data, error);
    if (read_data !== ID_VALUE || error !== 1'b0) fail($sformatf("first read after APB reset: %08h", read_data));
    if (apb_wait_states == 0) fail("first access after APB reset saw no wait state");
    apb_release();
    check_all_registers();
    if (accepted_total <= accepted) fail("core stopped taking samples during the APB reset");
    tracking = 1'b1;
    wait_segment_done();
  endtask

  // Reset each side while a configuration crosses, and check that the next batch uses the right one
  task automatic run_config_resets();
    int trials;
    start_run(16, 4);
    check_all_registers();
    auto_config = 1'b0;
    tracking = 1'b1;
    begin_segment(0, 1'b1);
    in_hold = in_end;

    // Reset the register block at each pclk cycle after a DIAG_LOAD write, so that the defaults win
    trials = segment_size[0] - 1;
    for (int trial = 0; trial < trials; trial++) begin
      wait (in_next >= trial * BATCH + 400 && event_batch >= trial);
      pause_tracking();
      apb_acquire();
      apb_write_raw(DIAG_LOAD_ADDRESS, 32'h4580_0000);
      pclk_wait(trial);
      $display("APB reset %0d pclk cycles after a configuration write", trial);
      reset_apb(4);
      model_apb_reset();
      apb_idle_time = -1.0;
      apb_wait_settled();
      check_raw(DIAG_LOAD_ADDRESS);
      check_raw(BATCH_COUNT_ADDRESS);
      apb_release();
      tracking = 1'b1;
    end
    wait_segment_done();

    // Reset the core every few clk cycles after a DIAG_LOAD write, so that the written load wins
    for (int segment = 1; segment < segment_total - 1; segment++) begin
      int offset = (segment - 1) * 11;
      if (segment > 1) wait (out_next >= segment_first[segment - 1] * BATCH + 8 && event_batch >= event_end);
      pause_tracking();
      apb_acquire();
      apb_write_raw(DIAG_LOAD_ADDRESS, batch_load(segment_first[segment]));
      apb_release();
      $display("core reset %0d clk cycles after a configuration write", offset);
      repeat (offset) @(posedge clk);
      reset_core(16, segment, 1'b1);
      tracking = 1'b1;
    end
    wait (out_next >= segment_first[segment_total - 2] * BATCH + 8 && event_batch >= event_end);

    // Reset both sides together just after a write, so that the defaults win
    pause_tracking();
    apb_acquire();
    apb_write_raw(DIAG_LOAD_ADDRESS, 32'h4680_0000);
    $display("both resets together after a configuration write");
    fork
      reset_core(16, segment_total - 1, 1'b1);
      reset_apb(4);
    join
    model_apb_reset();
    apb_idle_time = -1.0;
    apb_wait_settled();
    for (int address = 0; address <= 12'h018; address += 4) check_raw(12'(address));
    apb_release();
    tracking = 1'b1;
    wait_segment_done();
  endtask

  // Find when a batch's status event reaches the registers, by reading BATCH_COUNT back to back
  task automatic measure_arrival(input int batch, output real latency);
    logic [31:0] count;
    wait (last_in_cycle[batch] >= 0);
    apb_acquire();
    forever begin
      apb_read_raw(BATCH_COUNT_ADDRESS, count);
      if (count[15:0] != expected_count) break;
    end
    latency = apb_edge_time - last_in_time[batch];
    if (count[15:0] != expected_count + 16'd1) fail($sformatf("BATCH_COUNT jumped to %0d", count));
    handle_event();
    apb_release();
    $display("batch %0d status arrived %0.1f ns after its last sample", batch, latency);
  endtask

  // After a reset near a status transfer the event may have landed once or not at all, never twice
  task automatic settle_event(input int batch);
    logic [31:0] count;
    logic [15:0] status = batch_status(batch);
    pclk_wait(EVENT_SETTLE);
    apb_acquire();
    apb_read_raw(BATCH_COUNT_ADDRESS, count);
    if (count[15:0] == expected_count + 16'd1) begin
      expected_count++;
      expected_solve = 16'(solve_register[batch] >= 0 ? solve_register[batch] : 0);
      if (solve_register[batch] < 0) begin
        logic [31:0] latency;
        apb_read_raw(SOLVE_CYCLES_ADDRESS, latency);
        record_solve(batch, int'(latency));
        expected_solve = latency[15:0];
      end
      expected_flags = expected_flags | status[2:0];
      if (status[0]) expected_column = status[12:8];
      $display("batch %0d event delivered once", batch);
    end else if (count[15:0] == expected_count) begin
      $display("batch %0d event dropped by the reset", batch);
    end else begin
      fail($sformatf("BATCH_COUNT %0d after a reset during a status transfer, expected %0d or %0d", count,
                     expected_count, expected_count + 1));
      expected_count = count[15:0];
    end
    check_raw(SOLVE_CYCLES_ADDRESS);
    check_raw(STATUS_ADDRESS);
    apb_release();
  endtask

  task automatic run_status_resets();
    real latency;
    realtime target;
    int trials;
    int event_cycles;
    start_run(16, 4);
    check_all_registers();
    auto_config = 1'b0;
    begin_segment(0, 1'b1);
    in_hold = in_end;
    measure_arrival(0, latency);

    // Reset the register block at each pclk cycle around a status arrival
    trials = segment_size[0] - 2;
    for (int trial = 0; trial < trials; trial++) begin
      int batch = trial + 1;
      wait (last_in_cycle[batch] >= 0);
      target = last_in_time[batch] + latency + (trial - 5) * 2.0 * PCLK_HALF;
      if (target > $realtime) #(target - $realtime);
      $display("APB reset %0d pclk cycles from the status arrival of batch %0d", trial - 5, batch);
      apb_busy = 1'b1;
      reset_apb(4);
      model_apb_reset();
      apb_idle_time = -1.0;
      apb_release();
      settle_event(batch);
      event_batch = batch + 1;
    end
    tracking = 1'b1;
    wait_segment_done();
    pause_tracking();

    // Calibrate on a fresh one-batch segment, then reset the core around each status event
    reset_core(16, 1, 1'b1);
    measure_arrival(segment_first[1], latency);
    event_cycles = solve_register[segment_first[1]];
    wait (out_next >= segment_first[1] * BATCH + 8);
    reset_core(16, 2, 1'b1);
    for (int segment = 2; segment < segment_total - 1; segment++) begin
      int batch = segment_first[segment];
      int offset = -4 + (segment - 2) * 9;
      wait (last_in_cycle[batch] >= 0);
      wait (cycle >= last_in_cycle[batch] + longint'(event_cycles) + longint'(offset));
      solve_register[batch] = event_cycles;
      if (segment == segment_total - 2) begin
        $display("both resets %0d clk cycles from the status event of batch %0d", offset, batch);
        model_apb_reset();
        fork
          reset_core(16, segment + 1, 1'b1);
          reset_apb(4);
        join
        apb_idle_time = -1.0;
      end else begin
        $display("core reset %0d clk cycles from the status event of batch %0d", offset, batch);
        reset_core(16, segment + 1, 1'b1);
      end
      settle_event(batch);
    end
    tracking = 1'b1;
    wait_segment_done();
  endtask

  // Sticky flags, FAIL_COLUMN and W1C, with a clear swept over the arrival of identical failing batches
  int sweep_offsets [SWEEP_BATCHES] = '{-11, -8, -6, -3};

  task automatic run_status_flags();
    real latency;
    int sweep_first;
    int kept;
    int cleared;
    logic [31:0] count;
    logic [31:0] status;
    realtime target;
    start_run(20, 5);
    check_all_registers();
    clear_after_event = 1'b1;
    begin_segment(0, 1'b0);
    fork
      feed_segment(0, 1'b0);
    join_none

    // Measure the arrival of the first zero-reference failure, then track events up to the sweep
    sweep_first = batch_total - SWEEP_BATCHES - 1;
    tracking = 1'b1;
    wait (event_batch >= 1);
    pause_tracking();
    measure_arrival(1, latency);
    tracking = 1'b1;
    wait (event_batch >= sweep_first);
    pause_tracking();

    // Write one clear per batch, swept over the arrival. Reads of BATCH_COUNT just before and just after the
    // clear bracket the arrival. An event before the clear is cleared, and one in the same cycle or later stays set.
    kept = 0;
    cleared = 0;
    for (int batch = sweep_first; batch < sweep_first + SWEEP_BATCHES; batch++) begin
      bit arrived_early;
      bit arrived_by_read;
      wait (last_in_cycle[batch] >= 0);
      target = last_in_time[batch] + latency + sweep_offsets[batch - sweep_first] * 2.0 * PCLK_HALF;
      if (target > $realtime) #(target - $realtime);
      apb_acquire();
      apb_read_raw(BATCH_COUNT_ADDRESS, count);
      arrived_early = count[15:0] != expected_count;
      apb_write_raw(STATUS_ADDRESS, PIVOT_FAIL);
      apb_read_raw(BATCH_COUNT_ADDRESS, count);
      arrived_by_read = count[15:0] != expected_count;
      while (count[15:0] == expected_count) apb_read_raw(BATCH_COUNT_ADDRESS, count);
      if (count[15:0] != expected_count + 16'd1) fail($sformatf("BATCH_COUNT jumped to %0d", count));
      apb_read_raw(STATUS_ADDRESS, status);
      $display("batch %0d: status arrived %0s the clear, PIVOT_FAIL then reads %0d", batch,
               arrived_early ? "before" : arrived_by_read ? "within a cycle of" : "after", status[0]);
      if (arrived_early && status[0]) fail($sformatf("batch %0d: a clear after the event left PIVOT_FAIL set", batch));
      if (!arrived_by_read && !status[0]) fail($sformatf("batch %0d: an event after the clear left PIVOT_FAIL clear", batch));
      if (arrived_by_read && !arrived_early && status[0]) kept++;
      if (arrived_by_read && !arrived_early && !status[0]) cleared++;
      expected_count++;
      expected_flags = status[2:0];
      expected_column = batch_status(batch)[12:8];
      if (status !== {19'b0, expected_column, 7'b0, status[0]}) fail($sformatf("STATUS reads %08h", status));
      apb_read_raw(SOLVE_CYCLES_ADDRESS, count);
      record_solve(batch, int'(count));
      expected_solve = count[15:0];
      event_batch = batch + 1;
      clear_flags();
      apb_release();
    end
    $display("clears within a cycle of the arrival: flag kept %0d times, cleared %0d times", kept, cleared);
    tracking = 1'b1;
    wait_segment_done();

    // Run the segment again after core resets, which keep BATCH_COUNT, until the count reaches COUNT_TARGET
    while (expected_count < COUNT_TARGET) begin
      int batches = COUNT_TARGET - expected_count;
      if (batches > segment_size[0]) batches = segment_size[0];
      pause_tracking();
      forget_segment(0);
      $display("core reset, then %0d batches again from BATCH_COUNT %0d", batches, expected_count);
      reset_core(16, 0, 1'b0);
      limit_segment(batches);
      tracking = 1'b1;
      feed_segment(0, 1'b0);
      wait_segment_done();
    end
  endtask

  // Entry
  initial begin
    for (int i = 0; i < MAX_SAMPLES; i++) noise_words[i] = '0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (random_state == 0) random_state = 1;
    pclk_jitter = test_name == "line_rate" || test_name == "config_resets" || test_name == "status_resets"
                  || test_name == "backpressure";
    pause_last = test_name == "full_scale" || test_name == "configuration" || test_name == "core_reset"
                 || test_name == "apb_reset" || test_name == "config_resets" || test_name == "backpressure";
    $display("test %s, seed %0d, clk period %0.3f ns, pclk jitter %0d", test_name, seed, clk_period, pclk_jitter);
    load_vectors();
    started = 1'b1;
    case (test_name)
      "workload": run_workload();
      "line_rate": run_plain(PACE_LINE, READY_ALWAYS, 1'b0);
      "full_scale": begin
        start_run(16, 4);
        check_all_registers();
        tracking = 1'b1;
        begin_segment(0, 1'b0);
        feed_segment(0, 1'b0);
        wait_segment_done();
      end
      "configuration": run_configuration();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "config_resets": run_config_resets();
      "status_resets": run_status_resets();
      "backpressure": run_backpressure();
      "status_flags": run_status_flags();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  task automatic finish_run();
    logic [31:0] count;
    pause_tracking();
    clk_wait(200);
    apb_acquire();
    apb_read_raw(BATCH_COUNT_ADDRESS, count);
    if (count !== {16'b0, expected_count}) fail($sformatf("BATCH_COUNT %0d at the end, expected %0d", count,
                                                           expected_count));
    apb_release();
    if (m_axis_tvalid) fail("m_axis_tvalid high after the last expected output");
    if (ready_delay_min >= 0) begin
      $display("s_axis_tready rose %0d to %0d clk cycles after the core resets ended", ready_delay_min,
               ready_delay_max);
    end
    $display("FIGURE solve_cycles %0d", max_solve);
    $display("%0d samples in, %0d samples out, %0d clk cycles", accepted_total, emitted_total, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog
  initial begin
    wait (started);
    #(4.0e6);
    fail("watchdog: the run did not finish in 4 ms");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
