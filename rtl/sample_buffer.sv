// Sample buffer

module sample_buffer (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         scan_en,
    input  logic         write_valid,
    input  logic         write_bank,
    input  logic [8:0]   write_index,
    input  logic [63:0]  write_sample,
    input  logic         read_enable,
    input  logic         read_bank,
    input  logic [7:0]   read_address,
    output logic [127:0] read_data
);

    logic         even_clk;
    logic         odd_clk;
    logic         read_clk;
    logic [63:0]  even_sample;
    logic [63:0]  odd_sample;
    logic [7:0]   write_address;
    logic [1:0]   write_enable;
    logic         read_pending;
    logic         read_pending_bank;
    logic [1:0]   bank_enable;
    logic [7:0]   bank_address [2];
    logic [127:0] bank_read_data [2];

    // Pair the samples of a word
    clock_gate u_even_gate (
        .clk         (clk),
        .enable      ((write_valid & ~write_index[0]) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (even_clk)
    );

    clock_gate u_odd_gate (
        .clk         (clk),
        .enable      ((write_valid & write_index[0]) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (odd_clk)
    );

    always_ff @(posedge even_clk) begin
        even_sample <= write_sample;
    end

    always_ff @(posedge odd_clk) begin
        odd_sample <= write_sample;
        write_address <= write_index[8:1];
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            write_enable <= '0;
            read_pending <= 1'b0;
        end else begin
            write_enable[0] <= write_valid & write_index[0] & ~write_bank;
            write_enable[1] <= write_valid & write_index[0] & write_bank;
            read_pending <= read_enable;
        end
        read_pending_bank <= read_bank;
    end

    // Drive the banks
    // Writes fill the bank of the batch being accumulated while the apply reads the other.
    for (genvar b = 0; b < 2; b++) begin : g_bank
        assign bank_enable[b] = write_enable[b] | (read_enable & (read_bank == 1'(b)));
        assign bank_address[b] = write_enable[b] ? write_address : read_address;

        sram_256x128 u_bank (
            .clk          (clk),
            .scan_en      (scan_en),
            .enable       (bank_enable[b]),
            .write_enable (write_enable[b]),
            .address      (bank_address[b]),
            .write_data   ({odd_sample, even_sample}),
            .read_data    (bank_read_data[b])
        );

        // Check that a bank is never read and written in one cycle
        assert property (@(posedge clk) disable iff (core_reset !== 1'b0)
            !(write_enable[b] && read_enable && (read_bank == 1'(b))));
    end

    // Register the read word
    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_pending | core_reset),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= read_pending_bank ? bank_read_data[1] : bank_read_data[0];
    end

endmodule
