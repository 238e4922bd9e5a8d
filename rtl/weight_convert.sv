// FP32 to 20-bit weight

module weight_convert (
    input  logic        clk,
    input  logic [31:0] value,
    output logic [19:0] weight,
    output logic        saturated
);

    // Find the right shift that puts the binary point 16 places up
    logic [7:0] exponent;
    logic       huge;
    logic       tiny;
    logic [8:0] shift_full;

    assign exponent = value[30:23];
    assign huge = (exponent >= 8'd134);
    assign tiny = (exponent <= 8'd109);
    assign shift_full = 9'd134 - {1'b0, exponent};

    // Stage 1 registers
    logic        s1_sign;
    logic        s1_huge;
    logic        s1_tiny;
    logic [4:0]  s1_shift;
    logic [22:0] s1_fraction;

    always_ff @(posedge clk) begin
        s1_sign <= value[31];
        s1_huge <= huge;
        s1_tiny <= tiny;
        s1_shift <= shift_full[4:0];
        s1_fraction <= value[22:0];
    end

    // Shift right, keeping the round and sticky bits
    logic [48:0] shifted;

    assign shifted = {1'b1, s1_fraction, 25'd0} >> s1_shift;

    // Stage 2 registers
    logic        s2_sign;
    logic        s2_huge;
    logic        s2_tiny;
    logic [23:0] s2_integer;
    logic        s2_round_up;

    always_ff @(posedge clk) begin
        s2_sign <= s1_sign;
        s2_huge <= s1_huge;
        s2_tiny <= s1_tiny;
        s2_integer <= shifted[48:25];
        s2_round_up <= shifted[24] && ((shifted[23:0] != 24'd0) || shifted[25]);
    end

    // Round to nearest even
    logic [24:0] magnitude;

    assign magnitude = {1'b0, s2_integer} + {24'd0, s2_round_up};

    // Stage 3 registers
    logic        s3_sign;
    logic        s3_over;
    logic [19:0] s3_magnitude;

    always_ff @(posedge clk) begin
        s3_sign <= s2_sign;
        s3_over <= s2_huge || (!s2_tiny && (magnitude > (s2_sign ? 25'h8_0000 : 25'h7_FFFF)));
        s3_magnitude <= s2_tiny ? 20'd0 : magnitude[19:0];
    end

    // Saturate and apply the sign
    always_ff @(posedge clk) begin
        if (s3_over) begin
            weight <= s3_sign ? 20'h8_0000 : 20'h7_FFFF;
        end else begin
            weight <= s3_sign ? (20'd0 - s3_magnitude) : s3_magnitude;
        end
        saturated <= s3_over;
    end

endmodule
