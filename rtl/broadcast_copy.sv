// Broadcast copy of a lane pair

module broadcast_copy (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         scan_en,
    input  logic         slot_valid,
    input  logic         slot_start,
    input  logic [575:0] basis_values,
    input  logic [31:0]  basis_surv,
    output logic [607:0] operands
);

    logic start;
    logic copy_clk;

    // Take the copy as slot 0 of a sample reaches the lanes
    // The lanes select slot 0's operands in the next cycle, after the previous sample's last slot
    // has already selected its own.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            start <= 1'b0;
        end else begin
            start <= slot_valid & slot_start;
        end
    end

    clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (start | core_reset),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
        operands <= {basis_surv, basis_values};
    end

endmodule
