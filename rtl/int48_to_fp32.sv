// Signed 48-bit integer to FP32

module int48_to_fp32 (
    input  logic        clk,
    input  logic [47:0] value,
    output logic [31:0] result
);

    // Stage 1 registers: sign and magnitude
    logic        s1_sign;
    logic [47:0] s1_magnitude;

    always_ff @(posedge clk) begin
        s1_sign <= value[47];
        s1_magnitude <= value[47] ? (48'd0 - value) : value;
    end

    // Count leading zeros
    logic [5:0] leading_zeros;

    always_comb begin
        leading_zeros = 6'd48;
        for (int bit_index = 0; bit_index < 48; bit_index++) begin
            if (s1_magnitude[bit_index]) begin
                leading_zeros = 6'(47 - bit_index);
            end
        end
    end

    // Stage 2 registers
    logic        s2_sign;
    logic        s2_zero;
    logic [46:0] s2_magnitude;
    logic [5:0]  s2_leading_zeros;

    always_ff @(posedge clk) begin
        s2_sign <= s1_sign;
        s2_zero <= (s1_magnitude == 48'd0);
        s2_magnitude <= s1_magnitude[46:0];
        s2_leading_zeros <= leading_zeros;
    end

    // Normalize; the leading one leaves the top and is not kept
    logic [46:0] normalized;

    assign normalized = s2_magnitude << s2_leading_zeros;

    // Stage 3 registers
    logic        s3_sign;
    logic        s3_zero;
    logic [46:0] s3_normalized;
    logic [5:0]  s3_leading_zeros;

    always_ff @(posedge clk) begin
        s3_sign <= s2_sign;
        s3_zero <= s2_zero;
        s3_normalized <= normalized;
        s3_leading_zeros <= s2_leading_zeros;
    end

    // Stage 4 registers: rounding direction
    logic        s4_sign;
    logic        s4_zero;
    logic [22:0] s4_fraction;
    logic        s4_round_up;
    logic [5:0]  s4_leading_zeros;

    always_ff @(posedge clk) begin
        s4_sign <= s3_sign;
        s4_zero <= s3_zero;
        s4_fraction <= s3_normalized[46:24];
        s4_round_up <= s3_normalized[23] && ((s3_normalized[22:0] != 23'd0) || s3_normalized[24]);
        s4_leading_zeros <= s3_leading_zeros;
    end

    // Round to nearest even; a carry moves into the exponent field
    logic [7:0]  exponent;
    logic [30:0] rounded;

    assign exponent = 8'd174 - {2'b00, s4_leading_zeros};
    assign rounded = {exponent, s4_fraction} + {30'd0, s4_round_up};

    always_ff @(posedge clk) begin
        result <= s4_zero ? 32'd0 : {s4_sign, rounded};
    end

endmodule
