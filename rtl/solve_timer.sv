// Solve latency timer

module solve_timer (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        scan_en,
    input  logic        batch_ended,
    input  logic        weights_done,
    input  logic        done_pivot_fail,
    input  logic [4:0]  done_fail_column,
    input  logic        done_nonfinite,
    input  logic        done_weight_sat,
    output logic        status_event,
    output logic        status_pivot_fail,
    output logic [4:0]  status_fail_column,
    output logic        status_nonfinite,
    output logic        status_weight_sat,
    output logic [15:0] status_solve_cycles
);

    logic        running;
    logic [15:0] cycles;
    logic        count_clk;
    logic        status_clk;

    // Count from the last accepted sample
    // batch_ended is registered in the input stage, a cycle after the acceptance of sample 511, so the
    // count is 2 in the cycle after it and the event carries the number of cycles from the sample's
    // acceptance to the cycle after weights_done, saturated at 65535.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            running <= 1'b0;
        end else begin
            if (batch_ended) begin
                running <= 1'b1;
            end else if (weights_done) begin
                running <= 1'b0;
            end
        end
    end

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (batch_ended | (running & (cycles != 16'hffff)) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (core_reset) begin
            cycles <= '0;
        end else if (batch_ended) begin
            cycles <= 16'd2;
        end else begin
            cycles <= cycles + 16'd1;
        end
    end

    // Report the solve in the cycle after weights_done
    always_ff @(posedge clk) begin
        if (core_reset) begin
            status_event <= 1'b0;
        end else begin
            status_event <= weights_done;
        end
    end

    clock_gate u_status_gate (
        .clk         (clk),
        .enable      (weights_done | core_reset),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk) begin
        if (core_reset) begin
            status_pivot_fail <= 1'b0;
            status_fail_column <= '0;
            status_nonfinite <= 1'b0;
            status_weight_sat <= 1'b0;
            status_solve_cycles <= '0;
        end else begin
            status_pivot_fail <= done_pivot_fail;
            status_fail_column <= done_fail_column;
            status_nonfinite <= done_nonfinite;
            status_weight_sat <= done_weight_sat;
            status_solve_cycles <= (cycles == 16'hffff) ? cycles : cycles + 16'd1;
        end
    end

endmodule
