// Two-port 64x64 SRAM wrapper

module sram_64x64_2p (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        read_enable,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data
);

    logic read_clk;
    logic write_clk;

    // Gate each port's clock while it is idle
    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    fakeregfile_64x64 u_macro (
        .rclk      (read_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
