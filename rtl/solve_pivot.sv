// Pivot check and reciprocal square root

module solve_pivot (
    input  logic        clk,
    input  logic        reset,
    input  logic        start,
    input  logic [31:0] pivot,
    output logic        done,
    output logic        fail,
    output logic [31:0] reciprocal_root
);

    // Accept only a positive normal pivot
    logic pivot_good;

    assign pivot_good = !pivot[31] && (pivot[30:23] != 8'd0) && (pivot[30:23] != 8'hFF);

    logic        root_done;
    logic [31:0] root;
    logic        reciprocal_done;

    fp32_sqrt u_sqrt (
        .clk     (clk),
        .reset   (reset),
        .start   (start && pivot_good),
        .operand (pivot),
        .done    (root_done),
        .result  (root)
    );

    fp32_reciprocal u_reciprocal (
        .clk     (clk),
        .reset   (reset),
        .start   (root_done),
        .operand (root),
        .done    (reciprocal_done),
        .result  (reciprocal_root)
    );

    // Report a bad pivot at once, otherwise when the reciprocal is ready
    always_ff @(posedge clk) begin
        if (reset) begin
            done <= 1'b0;
            fail <= 1'b0;
        end else begin
            done <= (start && !pivot_good) || reciprocal_done;
            fail <= start && !pivot_good;
        end
    end

endmodule
