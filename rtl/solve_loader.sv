// Solve loader

module solve_loader (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        core_reset,
    input  logic        load_start,
    input  logic [31:0] load_diag_load,
    input  logic        load_bank,
    input  logic        load_valid,
    input  logic [47:0] load_sum_re,
    input  logic [47:0] load_sum_im,
    output logic        write_valid,
    output logic        write_bank,
    output logic [7:0]  write_address,
    output logic [63:0] write_data,
    output logic        write_last
);

    localparam int DEPTH = 12;
    localparam logic [7:0] LAST_INDEX = 8'd188;

    // Hold the batch's diagonal load and bank
    logic [31:0] diag_load;
    logic        bank;
    logic        start_clk;

    clock_gate u_start_gate (
        .clk         (clk),
        .enable      (load_start || core_reset),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
        if (core_reset) begin
            bank <= 1'b0;
        end else begin
            bank <= load_bank;
        end
        diag_load <= load_diag_load;
    end

    // Count beats and mark the diagonal entries (indexes 0, 2, 5, 9 and so on)
    logic [7:0] beat_index;
    logic [7:0] next_diagonal;
    logic [4:0] diagonal_step;
    logic       beat_diagonal;

    logic       count_clk;

    assign beat_diagonal = (beat_index == next_diagonal);

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (load_start || load_valid || core_reset),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (core_reset || load_start) begin
            beat_index <= 8'd0;
            next_diagonal <= 8'd0;
            diagonal_step <= 5'd2;
        end else if (load_valid) begin
            beat_index <= beat_index + 8'd1;
            if (beat_diagonal) begin
                next_diagonal <= next_diagonal + {3'd0, diagonal_step};
                diagonal_step <= diagonal_step + 5'd1;
            end
        end
    end

    // Track beats through the pipeline
    logic [DEPTH-1:0] stage_valid;
    logic [7:0]       stage_index [DEPTH];
    logic [DEPTH-1:0] stage_diagonal;
    logic [DEPTH-1:0] stage_bank;
    logic             datapath_clk;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[DEPTH-2:0], load_valid};
        end
    end

    clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (load_valid || (stage_valid != '0) || core_reset),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    always_ff @(posedge datapath_clk) begin
        stage_index[0] <= beat_index;
        stage_diagonal[0] <= beat_diagonal;
        stage_bank[0] <= bank;
        for (int stage = 1; stage < DEPTH; stage++) begin
            stage_index[stage] <= stage_index[stage-1];
            stage_diagonal[stage] <= stage_diagonal[stage-1];
            stage_bank[stage] <= stage_bank[stage-1];
        end
    end

    // Register the sums
    logic [47:0] sum_re;
    logic [47:0] sum_im;

    always_ff @(posedge datapath_clk) begin
        sum_re <= load_sum_re;
        sum_im <= load_sum_im;
    end

    // Convert both parts
    logic [31:0] converted_re;
    logic [31:0] converted_im;

    int48_to_fp32 u_convert_re (
        .clk    (datapath_clk),
        .value  (sum_re),
        .result (converted_re)
    );

    int48_to_fp32 u_convert_im (
        .clk    (datapath_clk),
        .value  (sum_im),
        .result (converted_im)
    );

    // Add the diagonal load; other real parts add -0, which returns every converted value unchanged
    logic [31:0] addend;
    logic [31:0] loaded_re;

    assign addend = stage_diagonal[5] ? diag_load : 32'h8000_0000;

    fp32_add u_diagonal_add (
        .clk (datapath_clk),
        .a   (converted_re),
        .b   (addend),
        .sum (loaded_re)
    );

    // Delay the imaginary part to match the addition
    logic [31:0] delayed_im [6];

    always_ff @(posedge datapath_clk) begin
        delayed_im[0] <= converted_im;
        for (int stage = 1; stage < 6; stage++) begin
            delayed_im[stage] <= delayed_im[stage-1];
        end
    end

    assign write_valid = stage_valid[DEPTH-1];
    assign write_bank = stage_bank[DEPTH-1];
    assign write_address = stage_index[DEPTH-1];
    assign write_data = {delayed_im[5], loaded_re};
    assign write_last = stage_valid[DEPTH-1] && (stage_index[DEPTH-1] == LAST_INDEX);

endmodule
