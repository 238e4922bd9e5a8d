// APB register block

module apb_registers #(
    parameter int LANES = 6
) (
    input  logic        pclk,
    input  logic        apb_reset,
    input  logic [11:0] paddr,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,
    input  logic        clk,
    input  logic        core_reset,
    input  logic        scan_en,
    output logic        config_valid,
    output logic        config_cancel,
    output logic [31:0] config_diag_load,
    input  logic        status_event,
    input  logic        status_pivot_fail,
    input  logic [4:0]  status_fail_column,
    input  logic        status_nonfinite,
    input  logic        status_weight_sat,
    input  logic [15:0] status_solve_cycles
);

    localparam logic [31:0] IdValue = 32'h4B454341;
    localparam logic [31:0] DiagLoadDefault = 32'h3F800000;
    localparam logic [31:0] LanesValue = 32'(LANES);

    localparam logic [2:0] IdWord = 3'd0;
    localparam logic [2:0] ControlWord = 3'd1;
    localparam logic [2:0] DiagLoadWord = 3'd2;
    localparam logic [2:0] StatusWord = 3'd3;
    localparam logic [2:0] LanesWord = 3'd4;
    localparam logic [2:0] SolveCyclesWord = 3'd5;
    localparam logic [2:0] BatchCountWord = 3'd6;

    logic [2:0]  word;
    logic        mapped;
    logic        write_access;
    logic        read_next;
    logic        error_next;
    logic        write_control;
    logic        write_diag_load;
    logic        write_status;
    logic        control_cancel;
    logic [31:0] diag_load;
    logic        diag_load_clk;
    logic [2:0]  status_clear;
    logic        pivot_fail;
    logic        nonfinite;
    logic        weight_sat;
    logic [4:0]  fail_column;
    logic [15:0] solve_cycles;
    logic [15:0] batch_count;
    logic        result_clk;
    logic [31:0] read_value;
    logic        event_received;
    logic        message_pivot_fail;
    logic [4:0]  message_fail_column;
    logic        message_nonfinite;
    logic        message_weight_sat;
    logic [15:0] message_solve_cycles;
    logic [5:0]  settle_count;
    logic        core_settled;

    // Decode the address
    assign word = paddr[4:2];
    assign mapped = (paddr[11:5] == 7'd0) && (word != 3'd7);

    // Complete every access at once outside reset
    assign pready = ~apb_reset;

    // Write in the access phase
    assign write_access = psel & penable & pwrite & ~apb_reset;
    assign write_control = write_access & mapped & (word == ControlWord);
    assign write_diag_load = write_access & mapped & (word == DiagLoadWord);
    assign write_status = write_access & mapped & (word == StatusWord);

    // Register the read data and error for the access phase
    // Both are taken from the setup phase, or from an access held by reset, so that no APB input reaches an output
    // in the same cycle. Read data therefore shows the registers as they were at the end of the setup phase.
    assign read_next = psel & ~pwrite & (~penable | apb_reset);
    assign error_next = psel & ~mapped & (~penable | apb_reset);

    always_comb begin
        case (word)
            IdWord: read_value = IdValue;
            ControlWord: read_value = {31'd0, control_cancel};
            DiagLoadWord: read_value = diag_load;
            StatusWord: read_value = {19'd0, fail_column, 5'd0, weight_sat, nonfinite, pivot_fail};
            LanesWord: read_value = LanesValue;
            SolveCyclesWord: read_value = {16'd0, solve_cycles};
            BatchCountWord: read_value = {16'd0, batch_count};
            default: read_value = 32'd0;
        endcase
    end

    always_ff @(posedge pclk) begin
        prdata <= (read_next & mapped) ? read_value : 32'd0;
        pslverr <= error_next;
    end

    // Hold CONTROL
    always_ff @(posedge pclk) begin
        if (apb_reset) begin
            control_cancel <= 1'b1;
        end else if (write_control) begin
            control_cancel <= pwdata[0];
        end
    end

    // Hold DIAG_LOAD
    clock_gate u_diag_load_gate (
        .clk         (pclk),
        .enable      (write_diag_load | apb_reset),
        .test_enable (scan_en),
        .gated_clk   (diag_load_clk)
    );

    always_ff @(posedge diag_load_clk) begin
        if (apb_reset) begin
            diag_load <= DiagLoadDefault;
        end else begin
            diag_load <= pwdata;
        end
    end

    // Settle after a core reset
    // The core takes no snapshot and loads no message until 63 cycles after its reset ends. This covers the two
    // pclk cycles in which pclk can still capture a message whose request the reset dropped, and, at power-up, the
    // four pclk cycles before the APB reset takes hold, in which the pclk side may send an unknown snapshot.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            settle_count <= 6'd0;
        end else if (!(&settle_count)) begin
            settle_count <= settle_count + 6'd1;
        end
    end

    assign core_settled = (&settle_count) & ~core_reset;

    // Send the configuration to the core
    config_crossing u_config (
        .pclk                (pclk),
        .apb_reset           (apb_reset),
        .scan_en             (scan_en),
        .configuration_write (write_control | write_diag_load),
        .control_cancel      (control_cancel),
        .diag_load           (diag_load),
        .clk                 (clk),
        .core_reset          (core_reset),
        .core_settled        (core_settled),
        .config_valid        (config_valid),
        .config_cancel       (config_cancel),
        .config_diag_load    (config_diag_load)
    );

    // Receive the status events
    status_crossing u_status (
        .clk                  (clk),
        .core_reset           (core_reset),
        .core_settled         (core_settled),
        .scan_en              (scan_en),
        .status_event         (status_event),
        .status_pivot_fail    (status_pivot_fail),
        .status_fail_column   (status_fail_column),
        .status_nonfinite     (status_nonfinite),
        .status_weight_sat    (status_weight_sat),
        .status_solve_cycles  (status_solve_cycles),
        .pclk                 (pclk),
        .apb_reset            (apb_reset),
        .event_received       (event_received),
        .message_pivot_fail   (message_pivot_fail),
        .message_fail_column  (message_fail_column),
        .message_nonfinite    (message_nonfinite),
        .message_weight_sat   (message_weight_sat),
        .message_solve_cycles (message_solve_cycles)
    );

    // Update the sticky flags
    // An event in the same cycle as a write of one to its flag sets the flag, because the event is ORed in last.
    assign status_clear = write_status ? pwdata[2:0] : 3'd0;

    always_ff @(posedge pclk) begin
        if (apb_reset) begin
            pivot_fail <= 1'b0;
            nonfinite <= 1'b0;
            weight_sat <= 1'b0;
        end else begin
            pivot_fail <= (pivot_fail & ~status_clear[0]) | (event_received & message_pivot_fail);
            nonfinite <= (nonfinite & ~status_clear[1]) | (event_received & message_nonfinite);
            weight_sat <= (weight_sat & ~status_clear[2]) | (event_received & message_weight_sat);
        end
    end

    // Record the event's column, cycles and count
    clock_gate u_result_gate (
        .clk         (pclk),
        .enable      (event_received | apb_reset),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        if (apb_reset) begin
            fail_column <= 5'd0;
            solve_cycles <= 16'd0;
            batch_count <= 16'd0;
        end else begin
            if (message_pivot_fail) begin
                fail_column <= message_fail_column;
            end
            solve_cycles <= message_solve_cycles;
            batch_count <= batch_count + 16'd1;
        end
    end

endmodule
