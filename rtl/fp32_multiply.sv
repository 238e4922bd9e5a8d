// FP32 multiplier

module fp32_multiply (
    input  logic        clk,
    input  logic [31:0] a,
    input  logic [31:0] b,
    output logic [31:0] product
);

    // Unpack, reading subnormals as zero
    logic [7:0]  a_exponent;
    logic [7:0]  b_exponent;
    logic        a_zero;
    logic        b_zero;
    logic        a_top;
    logic        b_top;
    logic        a_fraction_zero;
    logic        b_fraction_zero;
    logic [23:0] a_mantissa;
    logic [23:0] b_mantissa;

    assign a_exponent = a[30:23];
    assign b_exponent = b[30:23];
    assign a_zero = (a_exponent == 8'd0);
    assign b_zero = (b_exponent == 8'd0);
    assign a_top = (a_exponent == 8'hFF);
    assign b_top = (b_exponent == 8'hFF);
    assign a_fraction_zero = (a[22:0] == 23'd0);
    assign b_fraction_zero = (b[22:0] == 23'd0);
    assign a_mantissa = {1'b1, a[22:0]};
    assign b_mantissa = {1'b1, b[22:0]};

    // Stage 1 registers: eight 12 by 6 partial products
    logic        s1_sign;
    logic        s1_nan;
    logic        s1_inf;
    logic        s1_zero;
    logic signed [9:0] s1_exponent;
    logic [17:0] s1_partial [2][4];

    always_ff @(posedge clk) begin
        s1_sign <= a[31] ^ b[31];
        s1_nan <= (a_top && !a_fraction_zero) || (b_top && !b_fraction_zero) || (a_top && b_zero) || (a_zero && b_top);
        s1_inf <= a_top || b_top;
        s1_zero <= a_zero || b_zero;
        s1_exponent <= $signed({2'b00, a_exponent}) + $signed({2'b00, b_exponent}) - 10'sd127;
        for (int half = 0; half < 2; half++) begin
            for (int quarter = 0; quarter < 4; quarter++) begin
                s1_partial[half][quarter] <= a_mantissa[half*12 +: 12] * b_mantissa[quarter*6 +: 6];
            end
        end
    end

    // Join pairs into 12 by 12 products
    logic [23:0] pair_product [2][2];

    always_comb begin
        for (int half = 0; half < 2; half++) begin
            for (int pair = 0; pair < 2; pair++) begin
                pair_product[half][pair] = {6'd0, s1_partial[half][2*pair]} + {s1_partial[half][2*pair+1], 6'd0};
            end
        end
    end

    // Stage 2 registers
    logic        s2_sign;
    logic        s2_nan;
    logic        s2_inf;
    logic        s2_zero;
    logic signed [9:0] s2_exponent;
    logic [23:0] s2_low_low;
    logic [23:0] s2_low_high;
    logic [23:0] s2_high_low;
    logic [23:0] s2_high_high;

    always_ff @(posedge clk) begin
        s2_sign <= s1_sign;
        s2_nan <= s1_nan;
        s2_inf <= s1_inf;
        s2_zero <= s1_zero;
        s2_exponent <= s1_exponent;
        s2_low_low <= pair_product[0][0];
        s2_low_high <= pair_product[0][1];
        s2_high_low <= pair_product[1][0];
        s2_high_high <= pair_product[1][1];
    end

    // Sum the partial products
    logic [47:0] full_product;

    assign full_product = {s2_high_high, s2_low_low} + ({24'd0, s2_low_high} << 12) + ({24'd0, s2_high_low} << 12);

    // Stage 3 registers
    logic        s3_sign;
    logic        s3_nan;
    logic        s3_inf;
    logic        s3_zero;
    logic signed [9:0] s3_exponent;
    logic [47:0] s3_product;

    always_ff @(posedge clk) begin
        s3_sign <= s2_sign;
        s3_nan <= s2_nan;
        s3_inf <= s2_inf;
        s3_zero <= s2_zero;
        s3_exponent <= s2_exponent;
        s3_product <= full_product;
    end

    // Normalize by one place and find the rounding direction
    logic        top;
    logic [23:0] mantissa;
    logic        round_bit;
    logic        sticky;
    logic signed [9:0] exponent_normalized;

    assign top = s3_product[47];
    assign mantissa = top ? s3_product[47:24] : s3_product[46:23];
    assign round_bit = top ? s3_product[23] : s3_product[22];
    assign sticky = top ? (s3_product[22:0] != 23'd0) : (s3_product[21:0] != 22'd0);
    assign exponent_normalized = s3_exponent + $signed({9'd0, top});

    // Stage 4 registers
    logic        s4_sign;
    logic        s4_nan;
    logic        s4_inf;
    logic        s4_zero;
    logic [23:0] s4_mantissa;
    logic        s4_round_up;
    logic [7:0]  s4_exponent;
    logic        s4_below_range;
    logic        s4_lowest;
    logic        s4_overflow;
    logic        s4_near_overflow;

    always_ff @(posedge clk) begin
        s4_sign <= s3_sign;
        s4_nan <= s3_nan;
        s4_inf <= s3_inf;
        s4_zero <= s3_zero;
        s4_mantissa <= mantissa;
        s4_round_up <= round_bit && (sticky || mantissa[0]);
        s4_exponent <= exponent_normalized[7:0];
        s4_below_range <= (exponent_normalized < 10'sd0);
        s4_lowest <= (exponent_normalized == 10'sd0);
        s4_overflow <= (exponent_normalized >= 10'sd255);
        s4_near_overflow <= (exponent_normalized == 10'sd254);
    end

    // Round to nearest even and handle the special results
    logic [24:0] rounded;
    logic [7:0]  exponent_rounded;
    logic [31:0] result;

    assign rounded = {1'b0, s4_mantissa} + {24'd0, s4_round_up};
    assign exponent_rounded = s4_exponent + {7'd0, rounded[24]};

    // A product just below 2^-126 whose kept fraction bits are all ones rounds up to 2^-126 on the IEEE grid, so it survives the flush
    always_comb begin
        if (s4_nan) begin
            result = 32'h7FC0_0000;
        end else if (s4_inf) begin
            result = {s4_sign, 31'h7F80_0000};
        end else if (s4_zero || s4_below_range) begin
            result = {s4_sign, 31'd0};
        end else if (s4_lowest) begin
            result = {s4_sign, 7'd0, (s4_mantissa[22:0] == 23'h7F_FFFF), 23'd0};
        end else if (s4_overflow || (s4_near_overflow && rounded[24])) begin
            result = {s4_sign, 31'h7F80_0000};
        end else begin
            result = {s4_sign, exponent_rounded, rounded[22:0]};
        end
    end

    always_ff @(posedge clk) begin
        product <= result;
    end

endmodule
