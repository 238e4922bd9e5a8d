// FP32 adder

module fp32_add (
    input  logic        clk,
    input  logic [31:0] a,
    input  logic [31:0] b,
    output logic [31:0] sum
);

    // Unpack, reading subnormals as zero
    logic [7:0]  a_exponent;
    logic [7:0]  b_exponent;
    logic        a_zero;
    logic        b_zero;
    logic        a_top;
    logic        b_top;
    logic        a_nan;
    logic        b_nan;
    logic        a_inf;
    logic        b_inf;
    logic [4:0]  a_trailing_zeros;
    logic [4:0]  b_trailing_zeros;
    logic [8:0]  difference_ab;
    logic [8:0]  difference_ba;
    logic [4:0]  shift_ab;
    logic [4:0]  shift_ba;

    assign a_exponent = a[30:23];
    assign b_exponent = b[30:23];
    assign a_zero = (a_exponent == 8'd0);
    assign b_zero = (b_exponent == 8'd0);
    assign a_top = (a_exponent == 8'hFF);
    assign b_top = (b_exponent == 8'hFF);
    assign a_nan = a_top && (a[22:0] != 23'd0);
    assign b_nan = b_top && (b[22:0] != 23'd0);
    assign a_inf = a_top && (a[22:0] == 23'd0);
    assign b_inf = b_top && (b[22:0] == 23'd0);
    assign difference_ab = {1'b0, a_exponent} - {1'b0, b_exponent};
    assign difference_ba = {1'b0, b_exponent} - {1'b0, a_exponent};

    // Count trailing zeros, from which the sticky bit of the alignment follows
    always_comb begin
        a_trailing_zeros = 5'd23;
        b_trailing_zeros = 5'd23;
        for (int bit_index = 22; bit_index >= 0; bit_index--) begin
            if (a[bit_index]) begin
                a_trailing_zeros = 5'(bit_index);
            end
            if (b[bit_index]) begin
                b_trailing_zeros = 5'(bit_index);
            end
        end
    end

    // Clamp the alignment shift, since 27 places already move every bit into the sticky bit
    assign shift_ab = (difference_ab[7:0] > 8'd27) ? 5'd27 : difference_ab[4:0];
    assign shift_ba = (difference_ba[7:0] > 8'd27) ? 5'd27 : difference_ba[4:0];

    // Stage 1 registers: the magnitude compare is split into exponent and fraction parts
    logic        s1_a_sign;
    logic        s1_b_sign;
    logic [7:0]  s1_a_exponent;
    logic [7:0]  s1_b_exponent;
    logic [23:0] s1_a_mantissa;
    logic [23:0] s1_b_mantissa;
    logic        s1_exponent_greater;
    logic        s1_exponent_equal;
    logic        s1_fraction_not_less;
    logic [4:0]  s1_shift_ab;
    logic [4:0]  s1_shift_ba;
    logic [4:0]  s1_a_sticky_shift;
    logic [4:0]  s1_b_sticky_shift;
    logic        s1_nan;
    logic        s1_inf;
    logic        s1_inf_sign;

    always_ff @(posedge clk) begin
        s1_a_sign <= a[31];
        s1_b_sign <= b[31];
        s1_a_exponent <= a_exponent;
        s1_b_exponent <= b_exponent;
        s1_a_mantissa <= a_zero ? 24'd0 : {1'b1, a[22:0]};
        s1_b_mantissa <= b_zero ? 24'd0 : {1'b1, b[22:0]};
        s1_exponent_greater <= (a_exponent > b_exponent);
        s1_exponent_equal <= (a_exponent == b_exponent);
        s1_fraction_not_less <= (a[22:0] >= b[22:0]);
        s1_shift_ab <= shift_ab;
        s1_shift_ba <= shift_ba;
        s1_a_sticky_shift <= a_zero ? 5'd31 : (a_trailing_zeros + 5'd3);
        s1_b_sticky_shift <= b_zero ? 5'd31 : (b_trailing_zeros + 5'd3);
        s1_nan <= a_nan || b_nan || (a_inf && b_inf && (a[31] != b[31]));
        s1_inf <= a_inf || b_inf;
        s1_inf_sign <= a_inf ? a[31] : b[31];
    end

    // Swap so that the larger magnitude comes first
    logic a_not_less;

    assign a_not_less = s1_exponent_greater || (s1_exponent_equal && s1_fraction_not_less);

    // Stage 2 registers
    logic        s2_sign;
    logic        s2_subtract;
    logic        s2_zero_sign;
    logic [7:0]  s2_exponent;
    logic [23:0] s2_big;
    logic [23:0] s2_small;
    logic [4:0]  s2_shift;
    logic [4:0]  s2_sticky_shift;
    logic        s2_nan;
    logic        s2_inf;
    logic        s2_inf_sign;

    always_ff @(posedge clk) begin
        s2_sign <= a_not_less ? s1_a_sign : s1_b_sign;
        s2_subtract <= s1_a_sign ^ s1_b_sign;
        s2_zero_sign <= s1_a_sign & s1_b_sign;
        s2_exponent <= a_not_less ? s1_a_exponent : s1_b_exponent;
        s2_big <= a_not_less ? s1_a_mantissa : s1_b_mantissa;
        s2_small <= a_not_less ? s1_b_mantissa : s1_a_mantissa;
        s2_shift <= a_not_less ? s1_shift_ab : s1_shift_ba;
        s2_sticky_shift <= a_not_less ? s1_b_sticky_shift : s1_a_sticky_shift;
        s2_nan <= s1_nan;
        s2_inf <= s1_inf;
        s2_inf_sign <= s1_inf_sign;
    end

    // Align the smaller magnitude; a bit of it that lands below the round position sets the sticky bit
    logic [25:0] shifted;

    assign shifted = {s2_small, 2'b00} >> s2_shift;

    // Stage 3 registers
    logic        s3_sign;
    logic        s3_subtract;
    logic        s3_zero_sign;
    logic [7:0]  s3_exponent;
    logic [23:0] s3_big;
    logic [26:0] s3_small;
    logic        s3_nan;
    logic        s3_inf;
    logic        s3_inf_sign;

    always_ff @(posedge clk) begin
        s3_sign <= s2_sign;
        s3_subtract <= s2_subtract;
        s3_zero_sign <= s2_zero_sign;
        s3_exponent <= s2_exponent;
        s3_big <= s2_big;
        s3_small <= {shifted, (s2_shift >= s2_sticky_shift)};
        s3_nan <= s2_nan;
        s3_inf <= s2_inf;
        s3_inf_sign <= s2_inf_sign;
    end

    // Add or subtract the magnitudes
    logic [27:0] magnitude;

    assign magnitude = s3_subtract ? ({1'b0, s3_big, 3'd0} - {1'b0, s3_small}) : ({1'b0, s3_big, 3'd0} + {1'b0, s3_small});

    // Stage 4 registers
    logic        s4_sign;
    logic        s4_zero_sign;
    logic [7:0]  s4_exponent;
    logic [27:0] s4_magnitude;
    logic        s4_nan;
    logic        s4_inf;
    logic        s4_inf_sign;

    always_ff @(posedge clk) begin
        s4_sign <= s3_sign;
        s4_zero_sign <= s3_zero_sign;
        s4_exponent <= s3_exponent;
        s4_magnitude <= magnitude;
        s4_nan <= s3_nan;
        s4_inf <= s3_inf;
        s4_inf_sign <= s3_inf_sign;
    end

    // Count leading zeros and normalize
    logic [4:0]  leading_zeros;
    logic [27:0] normalized;
    logic signed [9:0] exponent_normalized;

    always_comb begin
        leading_zeros = 5'd28;
        for (int bit_index = 0; bit_index < 28; bit_index++) begin
            if (s4_magnitude[bit_index]) begin
                leading_zeros = 5'(27 - bit_index);
            end
        end
    end

    assign normalized = s4_magnitude << leading_zeros;
    assign exponent_normalized = $signed({2'b00, s4_exponent}) + 10'sd1 - $signed({5'd0, leading_zeros});

    // Stage 5 registers
    logic        s5_sign;
    logic        s5_zero;
    logic        s5_zero_sign;
    logic [23:0] s5_mantissa;
    logic        s5_round_up;
    logic [7:0]  s5_exponent;
    logic        s5_tiny;
    logic        s5_near_overflow;
    logic        s5_nan;
    logic        s5_inf;
    logic        s5_inf_sign;

    always_ff @(posedge clk) begin
        s5_sign <= s4_sign;
        s5_zero <= (s4_magnitude == 28'd0);
        s5_zero_sign <= s4_zero_sign;
        s5_mantissa <= normalized[27:4];
        s5_round_up <= normalized[3] && ((normalized[2:0] != 3'd0) || normalized[4]);
        s5_exponent <= exponent_normalized[7:0];
        s5_tiny <= (exponent_normalized <= 10'sd0);
        s5_near_overflow <= (exponent_normalized >= 10'sd254);
        s5_nan <= s4_nan;
        s5_inf <= s4_inf;
        s5_inf_sign <= s4_inf_sign;
    end

    // Round to nearest even and handle the special results
    logic [24:0] rounded;
    logic [7:0]  exponent_rounded;
    logic [31:0] result;

    assign rounded = {1'b0, s5_mantissa} + {24'd0, s5_round_up};
    assign exponent_rounded = s5_exponent + {7'd0, rounded[24]};

    always_comb begin
        if (s5_nan) begin
            result = 32'h7FC0_0000;
        end else if (s5_inf) begin
            result = {s5_inf_sign, 31'h7F80_0000};
        end else if (s5_zero) begin
            result = {s5_zero_sign, 31'd0};
        end else if (s5_tiny) begin
            result = {s5_sign, 31'd0};
        end else if (s5_near_overflow && (s5_exponent == 8'd255 || rounded[24])) begin
            result = {s5_sign, 31'h7F80_0000};
        end else begin
            result = {s5_sign, exponent_rounded, rounded[22:0]};
        end
    end

    always_ff @(posedge clk) begin
        sum <= result;
    end

endmodule
