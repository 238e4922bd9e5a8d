// Solve row accumulator file

module row_file (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        core_reset,
    input  logic        sum_write,
    input  logic [4:0]  sum_row,
    input  logic [63:0] sum_data,
    input  logic        load_write,
    input  logic [4:0]  load_row,
    input  logic [63:0] load_data,
    input  logic        scale_write,
    input  logic [4:0]  scale_row,
    input  logic [63:0] scale_data,
    input  logic [4:0]  read_a_row,
    output logic [63:0] read_a_data,
    input  logic [4:0]  read_b_row,
    output logic [63:0] read_b_data
);

    localparam int ROWS = 18;

    logic [63:0] entry [ROWS];

    // Write each entry through its own clock gate
    for (genvar row = 0; row < ROWS; row++) begin : g_entry
        logic sum_hit;
        logic load_hit;
        logic scale_hit;
        logic entry_clk;
        logic [63:0] stored;

        assign sum_hit = sum_write && (sum_row == 5'(row));
        assign load_hit = load_write && (load_row == 5'(row));
        assign scale_hit = scale_write && (scale_row == 5'(row));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (sum_hit || load_hit || scale_hit || core_reset),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (sum_hit) begin
                stored <= sum_data;
            end else if (load_hit) begin
                stored <= load_data;
            end else begin
                stored <= scale_data;
            end
        end

        assign entry[row] = stored;
    end

    // Read two rows; a row number past the file reads zero
    always_comb begin
        read_a_data = '0;
        read_b_data = '0;
        for (int row = 0; row < ROWS; row++) begin
            if (read_a_row == 5'(row)) begin
                read_a_data = entry[row];
            end
            if (read_b_row == 5'(row)) begin
                read_b_data = entry[row];
            end
        end
    end

endmodule
