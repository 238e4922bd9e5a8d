// Status crossing

module status_crossing (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        core_settled,
    input  logic        scan_en,
    input  logic        status_event,
    input  logic        status_pivot_fail,
    input  logic [4:0]  status_fail_column,
    input  logic        status_nonfinite,
    input  logic        status_weight_sat,
    input  logic [15:0] status_solve_cycles,
    input  logic        pclk,
    input  logic        apb_reset,
    output logic        event_received,
    output logic        message_pivot_fail,
    output logic [4:0]  message_fail_column,
    output logic        message_nonfinite,
    output logic        message_weight_sat,
    output logic [15:0] message_solve_cycles
);

    logic        waiting;
    logic        keep_waiting;
    logic        waiting_clk;
    logic        waiting_pivot_fail;
    logic [4:0]  waiting_fail_column;
    logic        waiting_nonfinite;
    logic        waiting_weight_sat;
    logic [15:0] waiting_solve_cycles;
    logic        event_load;
    logic        event_load_clk;
    logic        transfer_request;
    logic        acknowledge_sync;
    logic        request_sync;
    logic        transfer_acknowledge;

    // Hold the event until the handshake is free
    assign keep_waiting = waiting & ~event_load;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            waiting <= 1'b0;
        end else begin
            waiting <= status_event | keep_waiting;
        end
    end

    // Merge a new event into the waiting one
    // These fields have no reset, because they are read only while waiting is set.
    clock_gate u_waiting_gate (
        .clk         (clk),
        .enable      (status_event),
        .test_enable (scan_en),
        .gated_clk   (waiting_clk)
    );

    always_ff @(posedge waiting_clk) begin
        waiting_pivot_fail <= status_pivot_fail | (keep_waiting & waiting_pivot_fail);
        waiting_nonfinite <= status_nonfinite | (keep_waiting & waiting_nonfinite);
        waiting_weight_sat <= status_weight_sat | (keep_waiting & waiting_weight_sat);
        if (status_pivot_fail | ~keep_waiting) begin
            waiting_fail_column <= status_fail_column;
        end
        waiting_solve_cycles <= status_solve_cycles;
    end

    // Load the message while the handshake is idle
    // A core reset drops the request at once, while pclk can still capture the message up to two pclk cycles later.
    // Waiting for core_settled keeps the message stable until then.
    assign event_load = waiting & core_settled & ~transfer_request & ~acknowledge_sync;

    clock_gate u_event_load_gate (
        .clk         (clk),
        .enable      (event_load),
        .test_enable (scan_en),
        .gated_clk   (event_load_clk)
    );

    always_ff @(posedge event_load_clk) begin
        message_pivot_fail <= waiting_pivot_fail;
        message_fail_column <= waiting_fail_column;
        message_nonfinite <= waiting_nonfinite;
        message_weight_sat <= waiting_weight_sat;
        message_solve_cycles <= waiting_solve_cycles;
    end

    // Request until acknowledged
    always_ff @(posedge clk) begin
        if (core_reset) begin
            transfer_request <= 1'b0;
        end else begin
            transfer_request <= event_load | (transfer_request & ~acknowledge_sync);
        end
    end

    // Synchronize the acknowledge in clk
    synchronizer u_acknowledge_sync (
        .clk      (clk),
        .data_in  (transfer_acknowledge),
        .data_out (acknowledge_sync)
    );

    // Synchronize the request in pclk
    synchronizer u_request_sync (
        .clk      (pclk),
        .data_in  (transfer_request),
        .data_out (request_sync)
    );

    // Acknowledge every request, in reset too
    // The acknowledge has no reset and follows the request through an APB reset, so the reset neither stalls the
    // handshake nor makes the core send a message twice. A message that arrives during the reset is dropped.
    always_ff @(posedge pclk) begin
        transfer_acknowledge <= request_sync;
    end

    assign event_received = request_sync & ~transfer_acknowledge & ~apb_reset;

endmodule
