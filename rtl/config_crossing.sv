// Configuration crossing

module config_crossing (
    input  logic        pclk,
    input  logic        apb_reset,
    input  logic        scan_en,
    input  logic        configuration_write,
    input  logic        control_cancel,
    input  logic [31:0] diag_load,
    input  logic        clk,
    input  logic        core_reset,
    input  logic        core_settled,
    output logic        config_valid,
    output logic        config_cancel,
    output logic [31:0] config_diag_load
);

    localparam logic [31:0] DiagLoadDefault = 32'h3F800000;

    logic        dirty;
    logic        reload_sync;
    logic        reload_seen;
    logic        reload_rise;
    logic        acknowledge_sync;
    logic        config_load;
    logic        config_load_clk;
    logic        transfer_request;
    logic        snapshot_cancel;
    logic [31:0] snapshot_diag_load;
    logic        request_sync;
    logic        transfer_acknowledge;
    logic        capture;
    logic        pending_clk;
    logic        reload_request;

    // Synchronize the core's reload request and acknowledge
    synchronizer u_reload_sync (
        .clk      (pclk),
        .data_in  (reload_request),
        .data_out (reload_sync)
    );

    synchronizer u_acknowledge_sync (
        .clk      (pclk),
        .data_in  (transfer_acknowledge),
        .data_out (acknowledge_sync)
    );

    // Mark the configuration dirty
    // A reset leaves it dirty, so the defaults are sent once the reset ends.
    always_ff @(posedge pclk) begin
        reload_seen <= reload_sync;
    end

    assign reload_rise = reload_sync & ~reload_seen;

    always_ff @(posedge pclk) begin
        if (apb_reset) begin
            dirty <= 1'b1;
        end else begin
            dirty <= configuration_write | reload_rise | (dirty & ~config_load);
        end
    end

    // Load the snapshot while the handshake is idle
    // The snapshot has no reset, so a reset on either side cannot change it while the core captures it.
    assign config_load = dirty & ~transfer_request & ~acknowledge_sync & ~apb_reset;

    clock_gate u_config_load_gate (
        .clk         (pclk),
        .enable      (config_load),
        .test_enable (scan_en),
        .gated_clk   (config_load_clk)
    );

    always_ff @(posedge config_load_clk) begin
        snapshot_cancel <= control_cancel;
        snapshot_diag_load <= diag_load;
    end

    // Request until acknowledged
    always_ff @(posedge pclk) begin
        if (apb_reset) begin
            transfer_request <= 1'b0;
        end else begin
            transfer_request <= config_load | (transfer_request & ~acknowledge_sync);
        end
    end

    // Synchronize the request in clk
    synchronizer u_request_sync (
        .clk      (clk),
        .data_in  (transfer_request),
        .data_out (request_sync)
    );

    // Acknowledge every request, in reset too
    // The acknowledge has no reset and follows the request even while the core is in reset, so a core reset never
    // leaves the pclk side waiting. A snapshot that arrives before core_settled is dropped and sent again on reload.
    always_ff @(posedge clk) begin
        transfer_acknowledge <= request_sync;
    end

    assign capture = request_sync & ~transfer_acknowledge & core_settled;

    // Capture the snapshot into PENDING
    clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (capture | core_reset),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
        if (core_reset) begin
            config_valid <= 1'b0;
            config_cancel <= 1'b1;
            config_diag_load <= DiagLoadDefault;
        end else begin
            config_valid <= 1'b1;
            config_cancel <= snapshot_cancel;
            config_diag_load <= snapshot_diag_load;
        end
    end

    // Ask for a configuration once settled
    always_ff @(posedge clk) begin
        reload_request <= core_settled & ~config_valid;
    end

endmodule
