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
    output logic        batch_last_sample,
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
    logic [8:0]  accept_index;
    logic        accept;
    logic        index_clk;
    logic        config_clk;

    // Accept while configured and not full
    // The port is closed by the synchronizer's own reset flop, which the rest of the core sees one
    // cycle later, so the reset tree stays off this port path.
    assign s_axis_tready = config_valid & ~port_reset & ~count[2];
    assign accept = s_axis_tvalid & s_axis_tready;
    assign batch_last_sample = accept & (accept_index == 9'd511);

    // Store the beat
    for (genvar i = 0; i < 4; i++) begin : g_entry
        logic [63:0] beat;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      ((accept & (write_pointer == 2'(i))) | core_reset),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[i])
        );

        always_ff @(posedge entry_clk[i]) begin
            beat <= s_axis_tdata;
        end

        assign entry[i] = beat;
    end

    // Update pointers, count and batch index
    // The accept term is applied last, because s_axis_tvalid arrives late in the cycle.
    assign count_after_pop = count - 3'(pop);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
        end else begin
            if (accept) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= accept ? count_after_pop + 3'd1 : count_after_pop;
        end
    end

    // Count the batch at acceptance
    clock_gate u_index_gate (
        .clk         (clk),
        .enable      (accept | core_reset),
        .test_enable (scan_en),
        .gated_clk   (index_clk)
    );

    always_ff @(posedge index_clk) begin
        if (core_reset) begin
            accept_index <= '0;
        end else begin
            accept_index <= accept_index + 9'd1;
        end
    end

    // Capture the configuration at the first sample of a batch
    clock_gate u_config_gate (
        .clk         (clk),
        .enable      ((accept & (accept_index == 9'd0)) | core_reset),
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
