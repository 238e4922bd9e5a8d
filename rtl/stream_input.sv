// Input stream stage

module stream_input (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        port_reset,
    input  logic        scan_en,
    input  logic [63:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic        config_valid,
    input  logic        config_cancel,
    input  logic [31:0] config_diag_load,
    output logic        batch_ended,
    output logic        accepted_cancel,
    output logic [31:0] accepted_diag_load,
    output logic        head_valid,
    output logic [63:0] head_data,
    input  logic        pop
);

    logic [63:0] entry [4];
    logic [3:0]  entry_clk;
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  count;
    logic [2:0]  count_after_pop;
    logic [2:0]  count_next;
    logic        ready;
    logic [8:0]  accept_index;
    logic        index_first;
    logic        index_last;
    logic        accept;
    logic        config_clk;

    // Accept while configured and not full
    // The port is closed by the synchronizer's own reset flop, which the rest of the core sees two
    // cycles later, so the reset tree stays off this port path. The rest of s_axis_tready comes from a
    // register beside the port, because config_valid starts across the die.
    assign s_axis_tready = ready & ~port_reset;
    assign accept = s_axis_tvalid & s_axis_tready;

    // Store the beat
    // The free entry at the write pointer takes the bus in every cycle the port is ready, accepted or
    // not, so that the late s_axis_tvalid reaches no clock-gate enable. Only an accept counts it.
    for (genvar i = 0; i < 4; i++) begin : g_entry
        logic [63:0] beat;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      ((s_axis_tready & (write_pointer == 2'(i))) | core_reset),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[i])
        );

        always_ff @(posedge entry_clk[i]) begin
            beat <= s_axis_tdata;
        end

        assign entry[i] = beat;
    end

    // Update pointers, count and batch index
    // These few registers load on the handshake itself, so they take a plain enable rather than a
    // clock gate, and the accept term is applied last because s_axis_tvalid arrives late in the cycle.
    assign count_after_pop = count - 3'(pop);
    assign count_next = accept ? count_after_pop + 3'd1 : count_after_pop;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            ready <= 1'b0;
            accept_index <= '0;
            index_first <= 1'b1;
            index_last <= 1'b0;
        end else begin
            if (accept) begin
                write_pointer <= write_pointer + 2'd1;
                accept_index <= accept_index + 9'd1;
                index_first <= accept_index == 9'd511;
                index_last <= accept_index == 9'd510;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count_next;
            ready <= config_valid & ~count_next[2];
        end
    end

    // Flag the last sample of a batch
    // The flag is registered here beside the port and reaches the solve timer one cycle after the
    // acceptance of sample 511, which the timer allows for.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            batch_ended <= 1'b0;
        end else begin
            batch_ended <= accept & index_last;
        end
    end

    // Capture the configuration at the first sample of a batch
    // The register follows config_* in every cycle while the next beat is sample 0, so it holds the
    // value of the cycle in which sample 0 is accepted without a gate enable on s_axis_tvalid.
    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (index_first | core_reset),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
        accepted_cancel <= config_cancel;
        accepted_diag_load <= config_diag_load;
    end

    assign head_valid = count != 3'd0;
    assign head_data = entry[read_pointer];

endmodule
