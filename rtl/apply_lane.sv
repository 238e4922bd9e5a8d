// Apply lane

module apply_lane (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         scan_en,
    input  logic         weight_valid,
    input  logic [4:0]   weight_index,
    input  logic [19:0]  weight_re,
    input  logic [19:0]  weight_im,
    input  logic         weights_done,
    output logic         buffer_read_enable,
    output logic         buffer_read_bank,
    output logic [7:0]   buffer_read_address,
    input  logic [127:0] buffer_read_data,
    output logic         apply_done,
    output logic         apply_done_bank,
    input  logic         output_taken,
    output logic         result_valid,
    output logic [31:0]  result_data,
    output logic         result_last
);

    // Results that may be in flight, equal to the output FIFO depth
    localparam int CREDITS = 4;

    localparam logic signed [42:0] HALF = 43'sd32768;

    logic [39:0]         pending [18];
    logic [39:0]         in_use [18];
    logic [17:0]         pending_clk;
    logic                in_use_clk;
    logic                pending_full;
    logic                swap;
    logic                active;
    logic                bank;
    logic [8:0]          sample_count;
    logic                issued_all;
    logic                word_ready;
    logic                read_wait;
    logic [3:0]          cooldown;
    logic [2:0]          credits;
    logic                issue;
    logic                read_next;
    logic                count_clk;
    logic                address_clk;
    logic                update;
    logic                update_last;
    logic [575:0]        basis_values;
    logic [31:0]         basis_surv;
    logic                phase_valid;
    logic [3:0]          phase;
    logic                phase_last_sample;
    logic                phase_end;
    logic [5:1]          stage_valid;
    logic [4:1]          stage_first;
    logic [5:1]          stage_last_phase;
    logic [6:1]          stage_last_sample;
    logic                mac_clk;
    logic                accumulate_clk;
    logic                round_clk;
    logic                result_clk;
    logic [71:0]         even_column [16];
    logic [71:0]         odd_column [16];
    logic [31:0]         x_even;
    logic [31:0]         x_odd;
    logic [39:0]         w_even;
    logic [39:0]         w_odd;
    logic signed [20:0]  even_weight_sum;
    logic signed [19:0]  even_weight_re;
    logic signed [19:0]  even_weight_im;
    logic signed [15:0]  even_x_re;
    logic signed [16:0]  even_x_difference;
    logic signed [16:0]  even_x_sum;
    logic signed [20:0]  odd_weight_sum;
    logic signed [19:0]  odd_weight_re;
    logic signed [19:0]  odd_weight_im;
    logic signed [15:0]  odd_x_re;
    logic signed [16:0]  odd_x_difference;
    logic signed [16:0]  odd_x_sum;
    logic signed [36:0]  even_k1;
    logic signed [36:0]  even_k2;
    logic signed [36:0]  even_k3;
    logic signed [36:0]  odd_k1;
    logic signed [36:0]  odd_k2;
    logic signed [36:0]  odd_k3;
    logic signed [37:0]  pair_re;
    logic signed [37:0]  pair_im;
    logic signed [42:0]  accumulator_re;
    logic signed [42:0]  accumulator_im;
    logic signed [42:0]  rounded_re;
    logic signed [42:0]  rounded_im;
    logic                round_valid;

    // Shift right by 16 and saturate to 16 bits
    function automatic logic [15:0] saturate(input logic signed [42:0] value);
        logic signed [26:0] shifted;
        shifted = 27'(value >>> 16);
        if (shifted > 27'sd32767) begin
            return 16'h7fff;
        end
        if (shifted < -27'sd32768) begin
            return 16'h8000;
        end
        return 16'(shifted);
    endfunction

    // Write the pending weight set
    // The sets are not cleared by a core reset. Every batch delivers all 18 weights before weights_done,
    // and a set is used only after that, so no value from before a reset can reach the output.
    for (genvar c = 0; c < 18; c++) begin : g_pending
        logic [39:0] weight;

        clock_gate u_pending_gate (
            .clk         (clk),
            .enable      ((weight_valid & (weight_index == 5'(c))) | core_reset),
            .test_enable (scan_en),
            .gated_clk   (pending_clk[c])
        );

        always_ff @(posedge pending_clk[c]) begin
            weight <= {weight_im, weight_re};
        end

        assign pending[c] = weight;
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            pending_full <= 1'b0;
        end else if (weights_done) begin
            pending_full <= 1'b1;
        end else if (swap) begin
            pending_full <= 1'b0;
        end
    end

    // Check that the pending set is free whenever weights arrive
    assert property (@(posedge clk) disable iff (core_reset !== 1'b0) !((weight_valid || weights_done) && pending_full));

    // Adopt the pending set once the previous batch has been applied
    assign swap = ~active & pending_full;

    clock_gate u_in_use_gate (
        .clk         (clk),
        .enable      (swap | core_reset),
        .test_enable (scan_en),
        .gated_clk   (in_use_clk)
    );

    always_ff @(posedge in_use_clk) begin
        for (int c = 0; c < 18; c++) begin
            in_use[c] <= pending[c];
        end
    end

    // Issue samples from the buffer
    // A sample enters every 9 cycles at most, and only with room for its result in the output FIFO.
    assign issue = active & ~issued_all & word_ready & (cooldown == 4'd0) & (credits != 3'd0);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            active <= 1'b0;
            bank <= 1'b0;
            issued_all <= 1'b0;
            word_ready <= 1'b0;
            read_wait <= 1'b0;
            buffer_read_enable <= 1'b0;
            cooldown <= '0;
            credits <= 3'(CREDITS);
            apply_done <= 1'b0;
            apply_done_bank <= 1'b0;
        end else begin
            apply_done <= 1'b0;
            read_wait <= buffer_read_enable;
            credits <= credits - 3'(issue) + 3'(output_taken);
            if (read_wait) begin
                word_ready <= 1'b1;
            end
            buffer_read_enable <= read_next;
            if (swap) begin
                active <= 1'b1;
                issued_all <= 1'b0;
            end
            if (issue) begin
                cooldown <= 4'd8;
                if (sample_count[0]) begin
                    word_ready <= 1'b0;
                end
                if (sample_count == 9'd511) begin
                    issued_all <= 1'b1;
                end
            end else if (cooldown != 4'd0) begin
                cooldown <= cooldown - 4'd1;
            end
            if (phase_end & phase_last_sample) begin
                apply_done <= 1'b1;
                apply_done_bank <= bank;
                active <= 1'b0;
                bank <= ~bank;
            end
        end
    end

    assign buffer_read_bank = bank;

    // Count the samples and address the next word
    // A word is read at the start of a batch and after each odd sample but the last.
    assign read_next = swap | (issue & sample_count[0] & (sample_count != 9'd511));

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (swap | issue | core_reset),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (core_reset | swap) begin
            sample_count <= '0;
        end else begin
            sample_count <= sample_count + 9'd1;
        end
    end

    clock_gate u_address_gate (
        .clk         (clk),
        .enable      (read_next | core_reset),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
        if (core_reset | swap) begin
            buffer_read_address <= '0;
        end else begin
            buffer_read_address <= sample_count[8:1] + 8'd1;
        end
    end

    // Rotate and delay the reference as the basis generator does
    basis_generator u_basis (
        .clk           (clk),
        .core_reset    (core_reset),
        .scan_en       (scan_en),
        .sample_valid  (issue),
        .sample_data   (sample_count[0] ? buffer_read_data[127:64] : buffer_read_data[63:0]),
        .sample_index  (sample_count),
        .sample_first  (sample_count == 9'd0),
        .sample_last   (sample_count == 9'd511),
        .update        (update),
        .update_first  (),
        .update_last   (update_last),
        .basis_values  (basis_values),
        .basis_surv    (basis_surv)
    );

    // Step through the column pairs
    assign phase_end = phase_valid & (phase == 4'd8);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            phase_valid <= 1'b0;
            phase <= '0;
        end else if (update) begin
            phase_valid <= 1'b1;
            phase <= '0;
        end else if (phase_end) begin
            phase_valid <= 1'b0;
        end else if (phase_valid) begin
            phase <= phase + 4'd1;
        end
        if (update) begin
            phase_last_sample <= update_last;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[4:1], phase_valid};
        end
        stage_first <= {stage_first[3:1], phase == 4'd0};
        stage_last_phase <= {stage_last_phase[4:1], phase == 4'd8};
        stage_last_sample <= {stage_last_sample[5:1], phase_last_sample};
    end

    clock_gate u_mac_gate (
        .clk         (clk),
        .enable      (phase_valid | (|stage_valid[3:1]) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (mac_clk)
    );

    // Select the operands
    always_comb begin
        for (int j = 0; j < 16; j++) begin
            if (j < 9) begin
                even_column[j] = {in_use[2*j], basis_values[64*j +: 32]};
                odd_column[j] = {in_use[2*j + 1], basis_values[64*j + 32 +: 32]};
            end else begin
                even_column[j] = '0;
                odd_column[j] = '0;
            end
        end
    end

    // Form the sums for three products a column
    // With w = a + bi and x = c + di, w x = (k1 - k3) + (k1 + k2)i, where k1 = c (a + b),
    // k2 = a (d - c) and k3 = b (c + d). This saves one of four multipliers a column.
    assign {w_even, x_even} = even_column[phase];
    assign {w_odd, x_odd} = odd_column[phase];

    always_ff @(posedge mac_clk) begin
        even_weight_sum <= 21'($signed(w_even[19:0])) + 21'($signed(w_even[39:20]));
        even_weight_re <= w_even[19:0];
        even_weight_im <= w_even[39:20];
        even_x_re <= x_even[15:0];
        even_x_difference <= 17'($signed(x_even[31:16])) - 17'($signed(x_even[15:0]));
        even_x_sum <= 17'($signed(x_even[15:0])) + 17'($signed(x_even[31:16]));
        odd_weight_sum <= 21'($signed(w_odd[19:0])) + 21'($signed(w_odd[39:20]));
        odd_weight_re <= w_odd[19:0];
        odd_weight_im <= w_odd[39:20];
        odd_x_re <= x_odd[15:0];
        odd_x_difference <= 17'($signed(x_odd[31:16])) - 17'($signed(x_odd[15:0]));
        odd_x_sum <= 17'($signed(x_odd[15:0])) + 17'($signed(x_odd[31:16]));
    end

    // Multiply
    multiplier #(.A_WIDTH(21), .B_WIDTH(16)) u_even_k1 (
        .clk     (mac_clk),
        .a       (even_weight_sum),
        .b       (even_x_re),
        .product (even_k1)
    );

    multiplier #(.A_WIDTH(17), .B_WIDTH(20)) u_even_k2 (
        .clk     (mac_clk),
        .a       (even_x_difference),
        .b       (even_weight_re),
        .product (even_k2)
    );

    multiplier #(.A_WIDTH(17), .B_WIDTH(20)) u_even_k3 (
        .clk     (mac_clk),
        .a       (even_x_sum),
        .b       (even_weight_im),
        .product (even_k3)
    );

    multiplier #(.A_WIDTH(21), .B_WIDTH(16)) u_odd_k1 (
        .clk     (mac_clk),
        .a       (odd_weight_sum),
        .b       (odd_x_re),
        .product (odd_k1)
    );

    multiplier #(.A_WIDTH(17), .B_WIDTH(20)) u_odd_k2 (
        .clk     (mac_clk),
        .a       (odd_x_difference),
        .b       (odd_weight_re),
        .product (odd_k2)
    );

    multiplier #(.A_WIDTH(17), .B_WIDTH(20)) u_odd_k3 (
        .clk     (mac_clk),
        .a       (odd_x_sum),
        .b       (odd_weight_im),
        .product (odd_k3)
    );

    // Add the two columns
    always_ff @(posedge mac_clk) begin
        pair_re <= 38'(even_k1) - 38'(even_k3) + 38'(odd_k1) - 38'(odd_k3);
        pair_im <= 38'(even_k1) + 38'(even_k2) + 38'(odd_k1) + 38'(odd_k2);
    end

    // Subtract from the surveillance value at 2^16 scale
    clock_gate u_accumulate_gate (
        .clk         (clk),
        .enable      (stage_valid[4] | core_reset),
        .test_enable (scan_en),
        .gated_clk   (accumulate_clk)
    );

    always_ff @(posedge accumulate_clk) begin
        if (stage_first[4]) begin
            accumulator_re <= 43'($signed({basis_surv[15:0], 16'd0})) - 43'(pair_re);
            accumulator_im <= 43'($signed({basis_surv[31:16], 16'd0})) - 43'(pair_im);
        end else begin
            accumulator_re <= accumulator_re - 43'(pair_re);
            accumulator_im <= accumulator_im - 43'(pair_im);
        end
    end

    // Round half up at the integer position
    clock_gate u_round_gate (
        .clk         (clk),
        .enable      ((stage_valid[5] & stage_last_phase[5]) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (round_clk)
    );

    always_ff @(posedge round_clk) begin
        rounded_re <= accumulator_re + HALF;
        rounded_im <= accumulator_im + HALF;
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            round_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            round_valid <= stage_valid[5] & stage_last_phase[5];
            result_valid <= round_valid;
        end
    end

    // Saturate the result
    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (round_valid | core_reset),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        result_data <= {saturate(rounded_im), saturate(rounded_re)};
        result_last <= stage_last_sample[6];
    end

endmodule
