// Accumulation lane

module accumulation_lane #(
    parameter int LANES = 6,
    parameter int LANE = 0
) (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         scan_en,
    input  logic [607:0] operands,
    input  logic         slot_valid,
    input  logic [5:0]   slot_index,
    input  logic         slot_first,
    input  logic         readout_select,
    input  logic [5:0]   readout_word,
    output logic [47:0]  sum_re,
    output logic [47:0]  sum_im
);

    logic               valid_1;
    logic               first_1;
    logic [5:0]         slot_1;
    logic               active;
    logic [4:0]         p_index;
    logic [4:0]         q_index;
    logic               valid_2;
    logic               first_2;
    logic [5:0]         slot_2;
    logic [4:0]         p_2;
    logic [4:0]         q_2;
    logic [6:3]         valid_late;
    logic               first_3;
    logic [5:0]         slot_late [3:6];
    logic               pipeline_clk;
    logic               read_clk;
    logic [31:0]        operand [32];
    logic [31:0]        x_selected;
    logic [31:0]        y_selected;
    logic signed [15:0] x_i;
    logic signed [15:0] x_q;
    logic signed [15:0] y_i;
    logic signed [16:0] x_difference;
    logic signed [16:0] y_difference;
    logic signed [16:0] y_sum;
    logic signed [32:0] k1;
    logic signed [32:0] k2;
    logic signed [32:0] k3;
    logic signed [32:0] product_re;
    logic signed [32:0] product_im;
    logic               read_enable;
    logic [5:0]         read_address;
    logic               read_data_valid;
    logic [63:0]        read_data_re;
    logic [63:0]        read_data_im;
    logic [47:0]        read_re;
    logic [47:0]        read_im;
    logic               write_enable;
    logic [5:0]         write_address;
    logic [47:0]        write_re;
    logic [47:0]        write_im;

    // Register the slot at the lane
    always_ff @(posedge clk) begin
        if (core_reset) begin
            valid_1 <= 1'b0;
        end else begin
            valid_1 <= slot_valid;
        end
        first_1 <= slot_first;
        slot_1 <= slot_index;
    end

    // Look up the operands of this slot
    lane_schedule #(.LANES(LANES), .LANE(LANE)) u_schedule (
        .slot    (slot_1),
        .active  (active),
        .p_index (p_index),
        .q_index (q_index)
    );

    always_ff @(posedge clk) begin
        if (core_reset) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1 & active;
        end
        first_2 <= first_1;
        slot_2 <= slot_1;
        p_2 <= p_index;
        q_2 <= q_index;
    end

    // Index the operands, with the surveillance value as operand 18
    always_comb begin
        for (int i = 0; i < 32; i++) begin
            if (i < 19) begin
                operand[i] = operands[32*i +: 32];
            end else begin
                operand[i] = '0;
            end
        end
    end

    // Carry the slot down the pipeline
    always_ff @(posedge clk) begin
        if (core_reset) begin
            valid_late <= '0;
        end else begin
            valid_late <= {valid_late[5:3], valid_2};
        end
        first_3 <= first_2;
        slot_late[3] <= slot_2;
        slot_late[4] <= slot_late[3];
        slot_late[5] <= slot_late[4];
        slot_late[6] <= slot_late[5];
    end

    clock_gate u_pipeline_gate (
        .clk         (clk),
        .enable      (valid_2 | (|valid_late) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (pipeline_clk)
    );

    // Select the operands and form the sums for three products
    // With x = a + bi and y = c + di, conj(x) y = (k1 + k3) + (k1 + k2)i, where k1 = c (a - b),
    // k2 = a (d - c) and k3 = b (c + d). This saves one of four multipliers.
    assign x_selected = operand[p_2];
    assign y_selected = operand[q_2];

    always_ff @(posedge pipeline_clk) begin
        x_i <= x_selected[15:0];
        x_q <= x_selected[31:16];
        y_i <= y_selected[15:0];
        x_difference <= 17'($signed(x_selected[15:0])) - 17'($signed(x_selected[31:16]));
        y_difference <= 17'($signed(y_selected[31:16])) - 17'($signed(y_selected[15:0]));
        y_sum <= 17'($signed(y_selected[15:0])) + 17'($signed(y_selected[31:16]));
    end

    multiplier #(.A_WIDTH(17), .B_WIDTH(16)) u_k1 (
        .clk     (pipeline_clk),
        .a       (x_difference),
        .b       (y_i),
        .product (k1)
    );

    multiplier #(.A_WIDTH(17), .B_WIDTH(16)) u_k2 (
        .clk     (pipeline_clk),
        .a       (y_difference),
        .b       (x_i),
        .product (k2)
    );

    multiplier #(.A_WIDTH(17), .B_WIDTH(16)) u_k3 (
        .clk     (pipeline_clk),
        .a       (y_sum),
        .b       (x_q),
        .product (k3)
    );

    always_ff @(posedge pipeline_clk) begin
        product_re <= 33'(k1 + k3);
        product_im <= 33'(k1 + k2);
    end

    // Read the sums
    // The first sample of a batch writes its product without reading.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            read_enable <= 1'b0;
            read_data_valid <= 1'b0;
        end else begin
            read_enable <= (valid_late[3] & ~first_3) | readout_select;
            read_data_valid <= read_enable;
        end
        read_address <= readout_select ? readout_word : slot_late[3];
    end

    sram_64x64_2p u_real (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data_re),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    ({16'd0, write_re})
    );

    sram_64x64_2p u_imaginary (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data_im),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    ({16'd0, write_im})
    );

    // Register the read data, or zero for a slot that did not read
    // Zeroing here keeps the first-sample choice off the adder path.
    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_data_valid | valid_late[5] | core_reset),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_re <= read_data_valid ? read_data_re[47:0] : 48'd0;
        read_im <= read_data_valid ? read_data_im[47:0] : 48'd0;
    end

    assign sum_re = read_re;
    assign sum_im = read_im;

    // Add and write back
    always_ff @(posedge pipeline_clk) begin
        write_re <= read_re + 48'(product_re);
        write_im <= read_im + 48'(product_im);
        write_address <= slot_late[6];
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= valid_late[6];
        end
    end

endmodule
