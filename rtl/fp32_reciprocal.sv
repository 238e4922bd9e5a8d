// FP32 reciprocal of a positive normal number

module fp32_reciprocal (
    input  logic        clk,
    input  logic        reset,
    input  logic        start,
    input  logic [31:0] operand,
    output logic        done,
    output logic [31:0] result
);

    // Restoring division of 2^48 by the significand, one quotient bit a cycle; the first quotient
    // bit is always one and is not kept
    logic [4:0]  count;
    logic        busy;
    logic        rounding;
    logic        power_of_two;
    logic [22:0] divisor_fraction;
    logic [23:0] divisor;
    logic [30:0] magnitude;
    logic [25:0] remainder;
    logic [23:0] quotient;
    logic [7:0]  exponent;

    logic        fits;

    assign divisor = {1'b1, divisor_fraction};
    assign fits = (remainder >= {2'b00, divisor});

    // Round to nearest even on the last remainder
    logic        round_up;
    logic [30:0] packed_result;

    assign round_up = quotient[0] && ((remainder != 26'd0) || quotient[1]);
    assign packed_result = power_of_two ? {exponent + 8'd1, 23'd0} : ({exponent, quotient[23:1]} + {30'd0, round_up});
    assign result = {1'b0, magnitude};

    always_ff @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            rounding <= 1'b0;
            done <= 1'b0;
            count <= 5'd0;
        end else begin
            done <= 1'b0;
            if (start) begin
                busy <= 1'b1;
                count <= 5'd24;
            end else if (busy) begin
                count <= count - 5'd1;
                if (count == 5'd0) begin
                    busy <= 1'b0;
                    rounding <= 1'b1;
                end
            end else if (rounding) begin
                rounding <= 1'b0;
                done <= 1'b1;
            end
        end
    end

    // Keep the last remainder unshifted, since it gives the sticky bit
    always_ff @(posedge clk) begin
        if (start) begin
            divisor_fraction <= operand[22:0];
            remainder <= 26'h100_0000;
            quotient <= 24'd0;
            power_of_two <= (operand[22:0] == 23'd0);
            exponent <= 8'd253 - operand[30:23];
        end else if (busy) begin
            remainder <= (count == 5'd0) ? (fits ? (remainder - {2'b00, divisor}) : remainder) : ({fits ? (remainder - {2'b00, divisor}) : remainder} << 1);
            quotient <= {quotient[22:0], fits};
        end else if (rounding) begin
            magnitude <= packed_result;
        end
    end

endmodule
