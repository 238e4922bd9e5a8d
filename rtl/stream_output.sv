// Output stream stage

module stream_output (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        port_reset,
    input  logic        scan_en,
    input  logic        result_valid,
    input  logic [31:0] result_data,
    input  logic        result_last,
    output logic        output_taken,
    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        m_axis_tlast
);

    logic [32:0] entry [4];
    logic [3:0]  entry_clk;
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  count;
    logic [2:0]  count_when_free;
    logic [2:0]  count_when_held;
    logic        queued;
    logic        output_valid;
    logic        output_free;
    logic        output_load;
    logic        push;
    logic        pop;
    logic [32:0] next_output;

    // Queue results behind the output register
    // A result goes straight to the output register when it is free and nothing waits, so the
    // queue and the output register together hold one result more than the apply lane sends ahead.
    assign queued = count != 3'd0;
    assign output_free = ~output_valid | m_axis_tready;
    assign pop = output_free & queued;
    assign push = result_valid & ~(output_free & ~queued);
    assign output_load = output_free & (queued | result_valid);

    // Apply m_axis_tready last, because it arrives late in the cycle
    assign count_when_free = queued ? count - 3'd1 + 3'(result_valid) : count;
    assign count_when_held = count + 3'(result_valid);

    // Write every result into the free entry at the write pointer
    // The entry is written whether or not the result bypasses the queue, so m_axis_tready reaches no
    // clock-gate enable. Only a push counts it.
    for (genvar i = 0; i < 4; i++) begin : g_entry
        logic [32:0] result;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      ((result_valid & (write_pointer == 2'(i))) | core_reset),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[i])
        );

        always_ff @(posedge entry_clk[i]) begin
            result <= {result_last, result_data};
        end

        assign entry[i] = result;
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= output_free ? count_when_free : count_when_held;
        end
    end

    // Present the oldest result from a register
    // The output register loads on the handshake itself, so it takes a plain enable rather than a
    // clock gate, and the next result is selected ahead of m_axis_tready.
    assign next_output = queued ? entry[read_pointer] : {result_last, result_data};

    always_ff @(posedge clk) begin
        if (core_reset) begin
            {m_axis_tlast, m_axis_tdata} <= '0;
        end else if (output_load) begin
            {m_axis_tlast, m_axis_tdata} <= next_output;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            output_valid <= 1'b0;
        end else if (output_free) begin
            output_valid <= queued | result_valid;
        end
    end

    assign m_axis_tvalid = output_valid & ~port_reset;
    assign output_taken = m_axis_tvalid & m_axis_tready;

    // Check that the apply lane's credits keep the queue from overflowing
    assert property (@(posedge clk) disable iff (core_reset !== 1'b0) !(push && (count == 3'd4)));

endmodule
