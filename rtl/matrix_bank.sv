// Matrix bank with registered ports

module matrix_bank (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        core_reset,
    input  logic        solver_owns,
    input  logic        solver_enable,
    input  logic        solver_write,
    input  logic [7:0]  solver_address,
    input  logic [63:0] solver_write_data,
    input  logic        loader_write,
    input  logic [7:0]  loader_address,
    input  logic [63:0] loader_write_data,
    output logic [63:0] read_data
);

    // Select the owner of the port
    logic        access;
    logic        access_write;
    logic [7:0]  access_address;
    logic [63:0] access_data;

    assign access = solver_owns ? solver_enable : loader_write;
    assign access_write = solver_owns ? solver_write : 1'b1;
    assign access_address = solver_owns ? solver_address : loader_address;
    assign access_data = solver_owns ? solver_write_data : loader_write_data;

    // Register the macro inputs; the address and data clock on a request from either side, which keeps
    // the owner select off the gate enable, while port_enable alone decides the access
    logic        port_clk;
    logic        port_enable;
    logic        port_write;
    logic [7:0]  port_address;
    logic [63:0] port_data;

    clock_gate u_port_gate (
        .clk         (clk),
        .enable      (solver_enable || loader_write || core_reset),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always_ff @(posedge clk) begin
        if (core_reset) begin
            port_enable <= 1'b0;
            port_write <= 1'b0;
        end else begin
            port_enable <= access;
            port_write <= access_write;
        end
    end

    always_ff @(posedge port_clk) begin
        port_address <= access_address;
        port_data <= access_data;
    end

    logic [63:0] macro_data;

    sram_256x64 u_sram (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (port_enable),
        .write_enable (port_write),
        .address      (port_address),
        .write_data   (port_data),
        .read_data    (macro_data)
    );

    // Register the read data in the cycle after a read
    logic read_pending;
    logic read_clk;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= port_enable && !port_write;
        end
    end

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_pending || core_reset),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= macro_data;
    end

endmodule
