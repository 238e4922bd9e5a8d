// Pipelined signed multiplier

module multiplier #(
    parameter int A_WIDTH = 16,
    parameter int B_WIDTH = 16
) (
    input  logic                              clk,
    input  logic signed [A_WIDTH-1:0]         a,
    input  logic signed [B_WIDTH-1:0]         b,
    output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

    // b is taken four bits at a time, so B_WIDTH must be a multiple of four
    localparam int DIGITS = B_WIDTH / 4;
    localparam int PARTIAL_WIDTH = A_WIDTH + 4;
    localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

    logic signed [PARTIAL_WIDTH-1:0] partial [DIGITS];
    logic signed [PRODUCT_WIDTH-1:0] total;

    // Form one partial product a digit
    always_ff @(posedge clk) begin
        for (int i = 0; i < DIGITS - 1; i++) begin
            partial[i] <= PARTIAL_WIDTH'(a) * PARTIAL_WIDTH'($signed({1'b0, b[4*i +: 4]}));
        end
        partial[DIGITS-1] <= PARTIAL_WIDTH'(a) * PARTIAL_WIDTH'($signed(b[B_WIDTH-1 -: 4]));
    end

    // Add the shifted partial products
    always_comb begin
        total = '0;
        for (int i = 0; i < DIGITS; i++) begin
            total = total + (PRODUCT_WIDTH'(partial[i]) <<< (4 * i));
        end
    end

    always_ff @(posedge clk) begin
        product <= total;
    end

endmodule
