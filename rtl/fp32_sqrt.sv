// FP32 square root of a positive normal number

module fp32_sqrt (
    input  logic        clk,
    input  logic        reset,
    input  logic        start,
    input  logic [31:0] operand,
    output logic        done,
    output logic [31:0] result
);

    // Restoring square root, one result bit a cycle
    logic [4:0]  count;
    logic        busy;
    logic        rounding;
    logic [24:0] radicand;
    logic [30:0] magnitude;
    logic [27:0] remainder;
    logic [24:0] root;
    logic [7:0]  exponent;

    logic [27:0] partial;
    logic [27:0] trial;
    logic        fits;

    assign partial = {remainder[25:0], radicand[24:23]};
    assign trial = {1'b0, root, 2'b01};
    assign fits = (partial >= trial);

    // Round to nearest even on the last remainder
    logic        round_up;
    logic [30:0] packed_result;

    assign round_up = root[0] && ((remainder != 28'd0) || root[1]);
    assign packed_result = {exponent, root[23:1]} + {30'd0, round_up};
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

    // Scale the significand so that the exponent left over is even; only the upper bits of the
    // radicand are stored, since every bit below them is zero
    always_ff @(posedge clk) begin
        if (start) begin
            radicand <= operand[23] ? {1'b0, 1'b1, operand[22:0]} : {1'b1, operand[22:0], 1'b0};
            remainder <= 28'd0;
            root <= 25'd0;
            exponent <= 8'((9'd127 + {1'b0, operand[30:23]}) >> 1);
        end else if (busy) begin
            radicand <= {radicand[22:0], 2'b00};
            remainder <= fits ? (partial - trial) : partial;
            root <= {root[23:0], fits};
        end else if (rounding) begin
            magnitude <= packed_result;
        end
    end

endmodule
