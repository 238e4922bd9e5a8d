// Batch control

module batch_control #(
    parameter int LANES = 6
) (
    input  logic             clk,
    input  logic             core_reset,
    input  logic             scan_en,
    input  logic             head_valid,
    output logic             pop,
    input  logic             accepted_cancel,
    input  logic [31:0]      accepted_diag_load,
    output logic [8:0]       sample_index,
    output logic             sample_first,
    output logic             sample_last,
    output logic             sample_bank,
    input  logic             basis_update,
    input  logic             basis_update_first,
    input  logic             basis_update_last,
    output logic             slot_valid,
    output logic             slot_start,
    output logic [5:0]       slot_index,
    output logic             slot_first,
    output logic [LANES-1:0] readout_select,
    output logic [5:0]       readout_word,
    output logic             readout_valid,
    output logic [2:0]       readout_lane,
    input  logic             load_ready,
    output logic             load_start,
    output logic             load_cancel,
    output logic [31:0]      load_diag_load,
    input  logic             apply_done,
    input  logic             apply_done_bank
);

    localparam int SLOTS = (189 + LANES - 1) / LANES;

    // Hold the read-out back after the last slot until its write-back has reached the SRAMs
    localparam int SETTLE_CYCLES = 5;

    typedef enum logic [2:0] {
        IDLE,
        RUN,
        DRAIN,
        SETTLE,
        WAIT_READY,
        READOUT
    } state_t;

    state_t     state;
    logic [5:0] spacing;
    logic [1:0] bank_busy;
    logic       write_bank;
    logic       slot_last;
    logic       last_slot_done;
    logic [2:0] settle;
    logic [7:0] readout_count;
    logic       config_clk;
    logic       index_clk;
    logic       readout_step;
    logic       readout_clk;

    // Release a sample every SLOTS cycles
    // The first sample of a batch also needs its sample-buffer bank free.
    assign pop = head_valid & (spacing == 6'd0) &
                 ((state == RUN) | ((state == IDLE) & ~bank_busy[write_bank]));

    assign sample_first = sample_index == 9'd0;
    assign sample_last = sample_index == 9'd511;
    assign sample_bank = write_bank;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            spacing <= '0;
        end else if (pop) begin
            spacing <= 6'(SLOTS - 1);
        end else if (spacing != 6'd0) begin
            spacing <= spacing - 6'd1;
        end
    end

    clock_gate u_index_gate (
        .clk         (clk),
        .enable      (pop | core_reset),
        .test_enable (scan_en),
        .gated_clk   (index_clk)
    );

    always_ff @(posedge index_clk) begin
        if (core_reset) begin
            sample_index <= '0;
        end else begin
            sample_index <= sample_index + 9'd1;
        end
    end

    // Keep the batch configuration until its read-out
    clock_gate u_config_gate (
        .clk         (clk),
        .enable      ((pop & (state == IDLE)) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
        load_cancel <= accepted_cancel;
        load_diag_load <= accepted_diag_load;
    end

    // Track the sample-buffer banks
    always_ff @(posedge clk) begin
        if (core_reset) begin
            bank_busy <= '0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (pop & (state == IDLE) & (write_bank == 1'(b))) begin
                    bank_busy[b] <= 1'b1;
                end else if (apply_done & (apply_done_bank == 1'(b))) begin
                    bank_busy[b] <= 1'b0;
                end
            end
        end
    end

    // Run the slots of each sample
    assign last_slot_done = slot_valid & slot_last & (slot_index == 6'(SLOTS - 1));

    always_ff @(posedge clk) begin
        if (core_reset) begin
            slot_valid <= 1'b0;
            slot_start <= 1'b0;
            slot_index <= '0;
            slot_first <= 1'b0;
            slot_last <= 1'b0;
        end else if (basis_update) begin
            slot_valid <= 1'b1;
            slot_start <= 1'b1;
            slot_index <= '0;
            slot_first <= basis_update_first;
            slot_last <= basis_update_last;
        end else begin
            slot_start <= 1'b0;
            if (slot_index == 6'(SLOTS - 1)) begin
                slot_valid <= 1'b0;
            end else if (slot_valid) begin
                slot_index <= slot_index + 6'd1;
            end
        end
    end

    // Sequence the batch
    always_ff @(posedge clk) begin
        if (core_reset) begin
            state <= IDLE;
            write_bank <= 1'b0;
            settle <= '0;
            load_start <= 1'b0;
        end else begin
            load_start <= 1'b0;
            case (state)
                IDLE: begin
                    if (pop) begin
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (pop & sample_last) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (last_slot_done) begin
                        state <= SETTLE;
                        settle <= 3'(SETTLE_CYCLES);
                    end
                end
                SETTLE: begin
                    if (settle == 3'd0) begin
                        state <= WAIT_READY;
                    end else begin
                        settle <= settle - 3'd1;
                    end
                end
                WAIT_READY: begin
                    if (load_ready) begin
                        state <= READOUT;
                        load_start <= 1'b1;
                    end
                end
                READOUT: begin
                    if (readout_count == 8'd188) begin
                        state <= IDLE;
                        write_bank <= ~write_bank;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Step through the sums in index order
    assign readout_step = ((state == WAIT_READY) & load_ready) | (state == READOUT);

    clock_gate u_readout_gate (
        .clk         (clk),
        .enable      (readout_step | core_reset),
        .test_enable (scan_en),
        .gated_clk   (readout_clk)
    );

    always_ff @(posedge readout_clk) begin
        if (core_reset) begin
            readout_valid <= 1'b0;
            readout_select <= '0;
            readout_count <= '0;
            readout_lane <= '0;
            readout_word <= '0;
        end else if (state == WAIT_READY) begin
            readout_valid <= 1'b1;
            readout_select <= LANES'(1);
            readout_count <= '0;
            readout_lane <= '0;
            readout_word <= '0;
        end else if (readout_count == 8'd188) begin
            readout_valid <= 1'b0;
            readout_select <= '0;
        end else begin
            readout_count <= readout_count + 8'd1;
            if (readout_lane == 3'(LANES - 1)) begin
                readout_lane <= '0;
                readout_word <= readout_word + 6'd1;
                readout_select <= LANES'(1);
            end else begin
                readout_lane <= readout_lane + 3'd1;
                readout_select <= readout_select << 1;
            end
        end
    end

endmodule
