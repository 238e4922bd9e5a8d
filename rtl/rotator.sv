// Doppler rotator for bins -1 and +1

module rotator (
    input  logic               clk,
    input  logic               core_reset,
    input  logic               scan_en,
    input  logic [6:0]         step,
    input  logic signed [15:0] reference_i,
    input  logic signed [15:0] reference_q,
    input  logic signed [15:0] cosine,
    input  logic signed [15:0] sine,
    output logic signed [15:0] plus_i,
    output logic signed [15:0] plus_q,
    output logic signed [15:0] minus_i,
    output logic signed [15:0] minus_q
);

    logic signed [15:0] factor_a;
    logic signed [15:0] factor_b;
    logic signed [31:0] product;
    logic signed [31:0] i_cosine;
    logic signed [31:0] q_sine;
    logic signed [31:0] i_sine;
    logic               multiply_clk;
    logic               hold_clk;
    logic               combine_clk;
    logic signed [33:0] plus_i_sum;
    logic signed [33:0] plus_q_sum;
    logic signed [33:0] minus_i_sum;
    logic signed [33:0] minus_q_sum;

    localparam logic signed [33:0] HALF = 34'sd16384;

    // Shift right by 15 and saturate to 16 bits
    function automatic logic signed [15:0] saturate(input logic signed [33:0] sum);
        logic signed [18:0] shifted;
        shifted = 19'(sum >>> 15);
        if (shifted > 19'sd32767) begin
            return 16'sh7fff;
        end
        if (shifted < -19'sd32768) begin
            return -16'sh8000;
        end
        return 16'(shifted);
    endfunction

    // Feed the four products through one multiplier
    // Steps 0 to 3 load the factors of i cos, q sin, i sin and q cos, each product appears three
    // steps later, and step 6 combines them. A sample may follow the previous one after 9 cycles.
    clock_gate u_multiply_gate (
        .clk         (clk),
        .enable      ((|step[5:0]) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (multiply_clk)
    );

    always_ff @(posedge multiply_clk) begin
        factor_a <= (step[0] | step[2]) ? reference_i : reference_q;
        factor_b <= (step[0] | step[3]) ? cosine : sine;
    end

    multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_multiplier (
        .clk     (multiply_clk),
        .a       (factor_a),
        .b       (factor_b),
        .product (product)
    );

    // Hold the first three products
    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      ((|step[5:3]) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        i_cosine <= q_sine;
        q_sine <= i_sine;
        i_sine <= product;
    end

    // Combine and add the rounding constant
    // Bin +1 multiplies by cos + j sin, bin -1 by cos - j sin. The fourth product is q cos.
    clock_gate u_combine_gate (
        .clk         (clk),
        .enable      (step[6] | core_reset),
        .test_enable (scan_en),
        .gated_clk   (combine_clk)
    );

    always_ff @(posedge combine_clk) begin
        plus_i_sum <= 34'(i_cosine) - 34'(q_sine) + HALF;
        plus_q_sum <= 34'(i_sine) + 34'(product) + HALF;
        minus_i_sum <= 34'(i_cosine) + 34'(q_sine) + HALF;
        minus_q_sum <= 34'(product) - 34'(i_sine) + HALF;
    end

    assign plus_i = saturate(plus_i_sum);
    assign plus_q = saturate(plus_q_sum);
    assign minus_i = saturate(minus_i_sum);
    assign minus_q = saturate(minus_q_sum);

endmodule
