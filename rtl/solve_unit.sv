// Solve unit

module solve_unit (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        scan_en,
    output logic        load_ready,
    input  logic        load_start,
    input  logic [31:0] load_diag_load,
    input  logic        load_cancel,
    input  logic        load_valid,
    input  logic [47:0] load_sum_re,
    input  logic [47:0] load_sum_im,
    output logic        weight_valid,
    output logic [4:0]  weight_index,
    output logic [19:0] weight_re,
    output logic [19:0] weight_im,
    output logic        weights_done,
    output logic        status_pivot_fail,
    output logic [4:0]  status_fail_column,
    output logic        status_nonfinite,
    output logic        status_weight_sat
);

    // Operation kinds
    localparam logic [2:0] OP_INIT    = 3'd1;
    localparam logic [2:0] OP_TERM    = 3'd2;
    localparam logic [2:0] OP_READ_R  = 3'd3;
    localparam logic [2:0] OP_WRITE_R = 3'd4;
    localparam logic [2:0] OP_SCALE   = 3'd5;
    localparam logic [2:0] OP_PIVOT   = 3'd6;
    localparam logic [2:0] OP_OUT     = 3'd7;

    // Term forms
    localparam logic [1:0] MODE_CHOLESKY = 2'd0;
    localparam logic [1:0] MODE_FORWARD  = 2'd1;
    localparam logic [1:0] MODE_BACK     = 2'd2;

    // Sequencer states
    localparam logic [4:0] S_IDLE          = 5'd0;
    localparam logic [4:0] S_CHOL_INIT     = 5'd1;
    localparam logic [4:0] S_CHOL_TERM     = 5'd2;
    localparam logic [4:0] S_CHOL_STALL    = 5'd3;
    localparam logic [4:0] S_CHOL_PIVOT    = 5'd4;
    localparam logic [4:0] S_PIVOT_WAIT    = 5'd5;
    localparam logic [4:0] S_CHOL_WRITE_R  = 5'd6;
    localparam logic [4:0] S_CHOL_SCALE    = 5'd7;
    localparam logic [4:0] S_CHOL_DRAIN    = 5'd8;
    localparam logic [4:0] S_FORWARD_INIT  = 5'd9;
    localparam logic [4:0] S_SUB_READ_R    = 5'd10;
    localparam logic [4:0] S_SUB_SCALE     = 5'd11;
    localparam logic [4:0] S_SUB_BROADCAST = 5'd12;
    localparam logic [4:0] S_SUB_TERM      = 5'd13;
    localparam logic [4:0] S_OUT_WAIT      = 5'd14;
    localparam logic [4:0] S_OUT           = 5'd15;
    localparam logic [4:0] S_FINISH        = 5'd16;

    // Pipeline stages: products leave the multipliers at STAGE_PRODUCT, terms leave their adders at
    // STAGE_TERM and the new running value is written back at STAGE_SUM
    localparam int STAGE_WEIGHT = 8;
    localparam int STAGE_PRODUCT = 9;
    localparam int STAGE_TERM = 15;
    localparam int STAGE_RUNNING = STAGE_TERM - 1;
    localparam int STAGE_SUM = 21;

    localparam logic [4:0] LAST_ROW = 5'd17;
    localparam logic [4:0] CROSS_ROW = 5'd18;

    // Address of Gram entry (p, 0), with p = 18 giving the cross entries
    function automatic logic [7:0] row_base(input logic [4:0] p);
        case (p)
            5'd0:    row_base = 8'd0;
            5'd1:    row_base = 8'd1;
            5'd2:    row_base = 8'd3;
            5'd3:    row_base = 8'd6;
            5'd4:    row_base = 8'd10;
            5'd5:    row_base = 8'd15;
            5'd6:    row_base = 8'd21;
            5'd7:    row_base = 8'd28;
            5'd8:    row_base = 8'd36;
            5'd9:    row_base = 8'd45;
            5'd10:   row_base = 8'd55;
            5'd11:   row_base = 8'd66;
            5'd12:   row_base = 8'd78;
            5'd13:   row_base = 8'd91;
            5'd14:   row_base = 8'd105;
            5'd15:   row_base = 8'd120;
            5'd16:   row_base = 8'd136;
            5'd17:   row_base = 8'd153;
            default: row_base = 8'd171;
        endcase
    endfunction

    logic [4:0] state;
    logic       solve_release;
    logic       engine_clk;

    // Gate the arithmetic while no batch is being solved
    clock_gate u_engine_gate (
        .clk         (clk),
        .enable      ((state != S_IDLE) || core_reset),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    // Bank control
    logic       load_pointer;
    logic       solve_pointer;
    logic [1:0] bank_busy;
    logic [1:0] bank_loaded;
    logic [1:0] bank_cancel;
    logic       load_accept;
    logic [1:0] busy_next;
    logic       loader_write_valid;
    logic       loader_write_bank;
    logic [7:0] loader_write_address;
    logic [63:0] loader_write_data;
    logic       loader_write_last;

    assign load_accept = load_start && load_ready;
    assign busy_next = (bank_busy | ({1'b0, load_accept} << load_pointer)) & ~({1'b0, solve_release} << solve_pointer);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            load_pointer <= 1'b0;
            solve_pointer <= 1'b0;
            bank_busy <= 2'b00;
            bank_loaded <= 2'b00;
            bank_cancel <= 2'b00;
            load_ready <= 1'b0;
        end else begin
            bank_busy <= busy_next;
            load_ready <= !(busy_next[0] && busy_next[1]);
            if (load_accept) begin
                load_pointer <= !load_pointer;
                bank_cancel[load_pointer] <= load_cancel;
            end
            if (loader_write_last) begin
                bank_loaded[loader_write_bank] <= 1'b1;
            end
            if (solve_release) begin
                solve_pointer <= !solve_pointer;
                bank_loaded[solve_pointer] <= 1'b0;
            end
        end
    end

    solve_loader u_loader (
        .clk            (clk),
        .scan_en        (scan_en),
        .core_reset     (core_reset),
        .load_start     (load_accept),
        .load_diag_load (load_diag_load),
        .load_bank      (load_pointer),
        .load_valid     (load_valid),
        .load_sum_re    (load_sum_re),
        .load_sum_im    (load_sum_im),
        .write_valid    (loader_write_valid),
        .write_bank     (loader_write_bank),
        .write_address  (loader_write_address),
        .write_data     (loader_write_data),
        .write_last     (loader_write_last)
    );

    // Sequencer registers
    logic [4:0] column;
    logic [4:0] round;
    logic [4:0] row;
    logic [4:0] timer;
    logic       backward;
    logic       solve_cancel;
    logic       pivot_done;
    logic       pivot_fail;

    // Sequencer decisions
    logic [4:0] next_state;
    logic [4:0] next_column;
    logic [4:0] next_round;
    logic [4:0] next_row;
    logic [4:0] next_timer;
    logic       next_backward;
    logic       solve_start;
    logic       issue_valid;
    logic [2:0] issue_kind;
    logic [4:0] issue_row;
    logic [4:0] issue_high;
    logic [4:0] issue_low;
    logic       issue_capture;
    logic [1:0] issue_mode;
    logic       issue_last;
    logic [1:0] substitution_mode;
    logic [4:0] round_step;
    logic [4:0] row_step;

    assign substitution_mode = backward ? MODE_BACK : MODE_FORWARD;
    assign round_step = backward ? (round - 5'd1) : (round + 5'd1);
    assign row_step = backward ? (row - 5'd1) : (row + 5'd1);

    always_comb begin
        next_state = state;
        next_column = column;
        next_round = round;
        next_row = row;
        next_timer = (timer != 5'd0) ? (timer - 5'd1) : 5'd0;
        next_backward = backward;
        solve_start = 1'b0;
        solve_release = 1'b0;
        issue_valid = 1'b0;
        issue_kind = OP_INIT;
        issue_row = row;
        issue_high = row;
        issue_low = column;
        issue_capture = 1'b0;
        issue_mode = MODE_CHOLESKY;
        issue_last = 1'b0;

        case (state)
            S_IDLE: begin
                if (bank_loaded[solve_pointer]) begin
                    solve_start = 1'b1;
                    next_column = 5'd0;
                    next_row = 5'd0;
                    next_backward = 1'b0;
                    next_state = S_CHOL_INIT;
                end
            end

            // Load column j of the matrix into the row file
            S_CHOL_INIT: begin
                issue_valid = 1'b1;
                issue_kind = OP_INIT;
                if (row == LAST_ROW) begin
                    next_round = 5'd0;
                    next_row = column;
                    next_state = (column == 5'd0) ? S_CHOL_PIVOT : S_CHOL_TERM;
                end else begin
                    next_row = row + 5'd1;
                end
            end

            // Issue term k for every row of the column; the diagonal row goes first and captures L(j, k)
            S_CHOL_TERM: begin
                issue_valid = 1'b1;
                issue_kind = OP_TERM;
                issue_low = round;
                issue_capture = (row == column);
                if (row == column) begin
                    next_timer = 5'd18;
                end
                if (row == LAST_ROW) begin
                    next_row = column;
                    next_round = round + 5'd1;
                    if (round + 5'd1 == column) begin
                        next_state = S_CHOL_PIVOT;
                    end else if (column > 5'd11) begin
                        next_timer = column - 5'd12;
                        next_state = S_CHOL_STALL;
                    end
                end else begin
                    next_row = row + 5'd1;
                end
            end

            // Keep seven cycles between two terms of one row, the latency of the running sum
            S_CHOL_STALL: begin
                if (timer == 5'd0) begin
                    next_state = S_CHOL_TERM;
                end
            end

            S_CHOL_PIVOT: begin
                if (timer == 5'd0) begin
                    issue_valid = 1'b1;
                    issue_kind = OP_PIVOT;
                    issue_row = column;
                    next_state = S_PIVOT_WAIT;
                end
            end

            S_PIVOT_WAIT: begin
                if (pivot_done) begin
                    if (pivot_fail) begin
                        next_row = 5'd0;
                        next_state = S_OUT_WAIT;
                    end else begin
                        next_state = S_CHOL_WRITE_R;
                    end
                end
            end

            // Store r_j in place of L(j, j)
            S_CHOL_WRITE_R: begin
                issue_valid = 1'b1;
                issue_kind = OP_WRITE_R;
                issue_high = column;
                if (column == LAST_ROW) begin
                    next_row = 5'd0;
                    next_state = solve_cancel ? S_FORWARD_INIT : S_OUT_WAIT;
                end else begin
                    next_row = column + 5'd1;
                    next_state = S_CHOL_SCALE;
                end
            end

            S_CHOL_SCALE: begin
                issue_valid = 1'b1;
                issue_kind = OP_SCALE;
                if (row == LAST_ROW) begin
                    next_timer = 5'd8;
                    next_state = S_CHOL_DRAIN;
                end else begin
                    next_row = row + 5'd1;
                end
            end

            // Let the scaled column reach the bank before the next column reads it
            S_CHOL_DRAIN: begin
                if (timer == 5'd0) begin
                    next_column = column + 5'd1;
                    next_row = column + 5'd1;
                    next_state = S_CHOL_INIT;
                end
            end

            S_FORWARD_INIT: begin
                issue_valid = 1'b1;
                issue_kind = OP_INIT;
                issue_high = CROSS_ROW;
                issue_low = row;
                if (row == LAST_ROW) begin
                    next_round = 5'd0;
                    next_state = S_SUB_READ_R;
                end else begin
                    next_row = row + 5'd1;
                end
            end

            S_SUB_READ_R: begin
                if (timer == 5'd0) begin
                    issue_valid = 1'b1;
                    issue_kind = OP_READ_R;
                    issue_high = round;
                    issue_low = round;
                    next_state = S_SUB_SCALE;
                end
            end

            // Finish y_k or w_k; it stays in the row file and goes out on the broadcast
            S_SUB_SCALE: begin
                issue_valid = 1'b1;
                issue_kind = OP_SCALE;
                issue_row = round;
                issue_mode = substitution_mode;
                if (!backward && round == LAST_ROW) begin
                    next_backward = 1'b1;
                    next_timer = 5'd5;
                    next_state = S_SUB_READ_R;
                end else if (backward && round == 5'd0) begin
                    next_row = 5'd0;
                    next_timer = 5'd5;
                    next_state = S_OUT_WAIT;
                end else begin
                    next_row = round_step;
                    next_timer = 5'd5;
                    next_state = S_SUB_BROADCAST;
                end
            end

            S_SUB_BROADCAST: begin
                if (timer == 5'd0) begin
                    next_state = S_SUB_TERM;
                end
            end

            // Subtract the term of the finished row from every later row, nearest row first
            S_SUB_TERM: begin
                issue_valid = 1'b1;
                issue_kind = OP_TERM;
                issue_mode = substitution_mode;
                issue_high = backward ? round : row;
                issue_low = backward ? row : round;
                if (row == round_step) begin
                    next_timer = 5'd17;
                end
                if (backward ? (row == 5'd0) : (row == LAST_ROW)) begin
                    next_round = round_step;
                    next_state = S_SUB_READ_R;
                end else begin
                    next_row = row_step;
                end
            end

            S_OUT_WAIT: begin
                if (timer == 5'd0) begin
                    next_state = S_OUT;
                end
            end

            S_OUT: begin
                issue_valid = 1'b1;
                issue_kind = OP_OUT;
                issue_last = (row == LAST_ROW);
                if (row == LAST_ROW) begin
                    next_state = S_FINISH;
                end else begin
                    next_row = row + 5'd1;
                end
            end

            S_FINISH: begin
                if (weights_done) begin
                    solve_release = 1'b1;
                    next_state = S_IDLE;
                end
            end

            default: begin
                next_state = S_IDLE;
            end
        endcase
    end

    // Hold the sequencer while it is idle and no bank waits
    logic sequencer_clk;

    clock_gate u_sequencer_gate (
        .clk         (clk),
        .enable      ((state != S_IDLE) || bank_loaded[solve_pointer] || core_reset),
        .test_enable (scan_en),
        .gated_clk   (sequencer_clk)
    );

    always_ff @(posedge sequencer_clk) begin
        if (core_reset) begin
            state <= S_IDLE;
            column <= 5'd0;
            round <= 5'd0;
            row <= 5'd0;
            timer <= 5'd0;
            backward <= 1'b0;
            solve_cancel <= 1'b0;
        end else begin
            state <= next_state;
            column <= next_column;
            round <= next_round;
            row <= next_row;
            timer <= next_timer;
            backward <= next_backward;
            if (solve_start) begin
                solve_cancel <= bank_cancel[solve_pointer];
            end
        end
    end

    // Operation pipeline: stage 0 addresses the bank and stage 3 has the read data
    logic [STAGE_SUM:0] op_valid;
    logic [2:0]  op_kind [STAGE_PRODUCT+1];
    logic [4:0]  op_row [STAGE_SUM+1];
    logic [1:0]  op_mode [STAGE_PRODUCT+1];
    logic [7:0]  op_address [1:STAGE_PRODUCT];
    logic        op_capture [4];
    logic        op_last [STAGE_WEIGHT+1];
    logic [4:0]  op_high;
    logic [4:0]  op_low;
    logic [7:0]  address;

    always_ff @(posedge engine_clk) begin
        if (core_reset) begin
            op_valid <= '0;
        end else begin
            op_valid[0] <= issue_valid;
            op_valid[STAGE_PRODUCT:1] <= op_valid[STAGE_PRODUCT-1:0];
            op_valid[STAGE_PRODUCT+1] <= op_valid[STAGE_PRODUCT] && (op_kind[STAGE_PRODUCT] == OP_TERM);
            op_valid[STAGE_SUM:STAGE_PRODUCT+2] <= op_valid[STAGE_SUM-1:STAGE_PRODUCT+1];
        end
    end

    assign address = row_base(op_high) + {3'd0, op_low};

    always_ff @(posedge engine_clk) begin
        op_kind[0] <= issue_kind;
        op_row[0] <= issue_row;
        op_mode[0] <= issue_mode;
        op_capture[0] <= issue_capture;
        op_last[0] <= issue_last;
        op_high <= issue_high;
        op_low <= issue_low;
        op_address[1] <= address;
        for (int stage = 1; stage <= STAGE_PRODUCT; stage++) begin
            op_kind[stage] <= op_kind[stage-1];
            op_mode[stage] <= op_mode[stage-1];
        end
        for (int stage = 1; stage <= STAGE_WEIGHT; stage++) begin
            op_last[stage] <= op_last[stage-1];
        end
        for (int stage = 2; stage <= STAGE_PRODUCT; stage++) begin
            op_address[stage] <= op_address[stage-1];
        end
        for (int stage = 1; stage < 4; stage++) begin
            op_capture[stage] <= op_capture[stage-1];
        end
        for (int stage = 1; stage <= STAGE_SUM; stage++) begin
            op_row[stage] <= op_row[stage-1];
        end
    end


    // Bank ports: reads and the r_j write at stage 0, scaled column writes with the products
    logic        scale_store;
    logic        solver_enable;
    logic        solver_write;
    logic [7:0]  solver_address;
    logic [63:0] solver_write_data;
    logic [31:0] product_p1;
    logic [31:0] product_p2;
    logic [31:0] product_p3;
    logic [31:0] product_p4;
    logic [31:0] reciprocal_root;
    logic [63:0] bank_read [2];
    logic [63:0] bank_data;

    assign scale_store = op_valid[STAGE_PRODUCT] && (op_kind[STAGE_PRODUCT] == OP_SCALE) && (op_mode[STAGE_PRODUCT] == MODE_CHOLESKY);
    assign solver_enable = scale_store || (op_valid[0] && (op_kind[0] <= OP_WRITE_R));
    assign solver_write = scale_store || (op_kind[0] == OP_WRITE_R);
    assign solver_address = scale_store ? op_address[STAGE_PRODUCT] : address;
    assign solver_write_data = scale_store ? {product_p3, product_p1} : {32'd0, reciprocal_root};

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        matrix_bank u_bank (
            .clk               (clk),
            .scan_en           (scan_en),
            .core_reset        (core_reset),
            .solver_owns       ((state != S_IDLE) && (solve_pointer == 1'(bank))),
            .solver_enable     (solver_enable),
            .solver_write      (solver_write),
            .solver_address    (solver_address),
            .solver_write_data (solver_write_data),
            .loader_write      (loader_write_valid && (loader_write_bank == 1'(bank))),
            .loader_address    (loader_write_address),
            .loader_write_data (loader_write_data),
            .read_data         (bank_read[bank])
        );
    end

    assign bank_data = bank_read[solve_pointer];

    // Check the handshake and the bank port schedule
    always_ff @(posedge clk) begin
        if (!core_reset) begin
            assert (!load_start || load_ready)
                else $error("load_start while no matrix bank is free");
            assert (!(scale_store && op_valid[0] && (op_kind[0] <= OP_WRITE_R)))
                else $error("scaled column write meets a bank access");
        end
    end

    // Row file
    logic [63:0] running_sum;
    logic [63:0] row_read_a;
    logic [63:0] row_read_b;
    logic        scale_keep;
    logic [63:0] scaled;

    assign scaled = {product_p3, product_p1};
    assign scale_keep = op_valid[STAGE_PRODUCT] && (op_kind[STAGE_PRODUCT] == OP_SCALE) && (op_mode[STAGE_PRODUCT] != MODE_CHOLESKY);

    row_file u_rows (
        .clk         (clk),
        .scan_en     (scan_en),
        .core_reset  (core_reset),
        .sum_write   (op_valid[STAGE_SUM]),
        .sum_row     (op_row[STAGE_SUM]),
        .sum_data    (running_sum),
        .load_write  (op_valid[3] && (op_kind[3] == OP_INIT)),
        .load_row    (op_row[3]),
        .load_data   (bank_data),
        .scale_write (scale_keep),
        .scale_row   (op_row[STAGE_PRODUCT]),
        .scale_data  (scaled),
        .read_a_row  (op_row[STAGE_RUNNING]),
        .read_a_data (row_read_a),
        .read_b_row  (op_row[3]),
        .read_b_data (row_read_b)
    );

    // Reciprocal and broadcast registers
    logic [31:0] reciprocal;
    logic [63:0] broadcast;
    logic        reciprocal_load;
    logic        broadcast_capture;
    logic        hold_clk;

    assign reciprocal_load = pivot_done || (op_valid[3] && (op_kind[3] == OP_READ_R));
    assign broadcast_capture = op_valid[3] && (op_kind[3] == OP_TERM) && op_capture[3];

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (reciprocal_load || broadcast_capture || scale_keep || core_reset),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        if (reciprocal_load) begin
            reciprocal <= pivot_done ? reciprocal_root : bank_data[31:0];
        end
        if (scale_keep) begin
            broadcast <= scaled;
        end else if (broadcast_capture) begin
            broadcast <= bank_data;
        end
    end

    // Operands at stage 3
    logic        operand_load;
    logic        operand_from_rows;
    logic [63:0] next_x;
    logic [63:0] next_y;
    logic [63:0] operand_x;
    logic [63:0] operand_y;
    logic        operand_clk;

    assign operand_load = op_valid[3] && (op_kind[3] >= OP_SCALE || op_kind[3] == OP_TERM);
    assign operand_from_rows = (op_kind[3] != OP_TERM);
    assign next_x = operand_from_rows ? row_read_b : bank_data;

    always_comb begin
        if (operand_from_rows) begin
            next_y = {32'd0, reciprocal};
        end else if (op_capture[3]) begin
            next_y = bank_data;
        end else begin
            next_y = broadcast;
        end
    end

    clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (operand_load || core_reset),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        operand_x <= next_x;
        operand_y <= next_y;
    end

    // Products: p1 = a c, p2 = b d, p3 = b c, p4 = a d for x = a + bi and y = c + di
    fp32_multiply u_multiply_p1 (
        .clk     (engine_clk),
        .a       (operand_x[31:0]),
        .b       (operand_y[31:0]),
        .product (product_p1)
    );

    fp32_multiply u_multiply_p2 (
        .clk     (engine_clk),
        .a       (operand_x[63:32]),
        .b       (operand_y[63:32]),
        .product (product_p2)
    );

    fp32_multiply u_multiply_p3 (
        .clk     (engine_clk),
        .a       (operand_x[63:32]),
        .b       (operand_y[31:0]),
        .product (product_p3)
    );

    fp32_multiply u_multiply_p4 (
        .clk     (engine_clk),
        .a       (operand_x[31:0]),
        .b       (operand_y[63:32]),
        .product (product_p4)
    );

    // Form the term: Cholesky (p1 + p2, p3 - p4), forward (p1 - p2, p4 + p3), back (p1 + p2, p4 - p3)
    logic [31:0] term_re;
    logic [31:0] term_im;

    fp32_add u_term_re (
        .clk (engine_clk),
        .a   (product_p1),
        .b   ({product_p2[31] ^ (op_mode[STAGE_PRODUCT] == MODE_FORWARD), product_p2[30:0]}),
        .sum (term_re)
    );

    fp32_add u_term_im (
        .clk (engine_clk),
        .a   ({product_p3[31] ^ (op_mode[STAGE_PRODUCT] == MODE_BACK), product_p3[30:0]}),
        .b   ({product_p4[31] ^ (op_mode[STAGE_PRODUCT] == MODE_CHOLESKY), product_p4[30:0]}),
        .sum (term_im)
    );

    // Read the running value a cycle before the term arrives, taking the sum written in the same cycle when it is for the same row
    logic [63:0] running;

    always_ff @(posedge engine_clk) begin
        if (op_valid[STAGE_SUM] && (op_row[STAGE_SUM] == op_row[STAGE_RUNNING])) begin
            running <= running_sum;
        end else begin
            running <= row_read_a;
        end
    end

    // Subtract the term
    fp32_add u_running_re (
        .clk (engine_clk),
        .a   (running[31:0]),
        .b   ({~term_re[31], term_re[30:0]}),
        .sum (running_sum[31:0])
    );

    fp32_add u_running_im (
        .clk (engine_clk),
        .a   (running[63:32]),
        .b   ({~term_im[31], term_im[30:0]}),
        .sum (running_sum[63:32])
    );

    // Pivot check and r_j
    solve_pivot u_pivot (
        .clk             (engine_clk),
        .reset           (core_reset),
        .start           (op_valid[4] && (op_kind[4] == OP_PIVOT)),
        .pivot           (operand_x[31:0]),
        .done            (pivot_done),
        .fail            (pivot_fail),
        .reciprocal_root (reciprocal_root)
    );

    // Weight conversion
    logic [19:0] converted_re;
    logic [19:0] converted_im;
    logic        saturated_re;
    logic        saturated_im;

    weight_convert u_convert_re (
        .clk       (engine_clk),
        .value     (operand_x[31:0]),
        .weight    (converted_re),
        .saturated (saturated_re)
    );

    weight_convert u_convert_im (
        .clk       (engine_clk),
        .value     (operand_x[63:32]),
        .weight    (converted_im),
        .saturated (saturated_im)
    );

    // Batch status
    logic pivot_failed;
    logic [4:0] failed_column;
    logic nonfinite;
    logic saturation;
    logic zero_weights;
    logic out_fire;
    logic back_scale;

    assign out_fire = op_valid[STAGE_WEIGHT] && (op_kind[STAGE_WEIGHT] == OP_OUT);
    assign back_scale = scale_keep && (op_mode[STAGE_PRODUCT] == MODE_BACK);
    assign zero_weights = pivot_failed || !solve_cancel || nonfinite;

    always_ff @(posedge clk) begin
        if (core_reset || solve_start) begin
            pivot_failed <= 1'b0;
            failed_column <= 5'd0;
            nonfinite <= 1'b0;
            saturation <= 1'b0;
        end else begin
            if (state == S_PIVOT_WAIT && pivot_done && pivot_fail) begin
                pivot_failed <= 1'b1;
                failed_column <= column;
            end
            if (back_scale && ((product_p1[30:23] == 8'hFF) || (product_p3[30:23] == 8'hFF))) begin
                nonfinite <= 1'b1;
            end
            if (out_fire && (saturated_re || saturated_im)) begin
                saturation <= 1'b1;
            end
        end
    end

    // Weight beats, then the done pulse with the status
    logic output_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (out_fire || core_reset),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge clk) begin
        if (core_reset) begin
            weight_valid <= 1'b0;
            weights_done <= 1'b0;
        end else begin
            weight_valid <= out_fire;
            weights_done <= out_fire && op_last[STAGE_WEIGHT];
        end
    end

    always_ff @(posedge output_clk) begin
        if (core_reset) begin
            weight_index <= 5'd0;
            weight_re <= 20'd0;
            weight_im <= 20'd0;
        end else begin
            weight_index <= op_row[STAGE_WEIGHT];
            weight_re <= zero_weights ? 20'd0 : converted_re;
            weight_im <= zero_weights ? 20'd0 : converted_im;
        end
    end

    logic status_clk;

    clock_gate u_status_gate (
        .clk         (clk),
        .enable      ((out_fire && op_last[STAGE_WEIGHT]) || core_reset),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk) begin
        if (core_reset) begin
            status_pivot_fail <= 1'b0;
            status_fail_column <= 5'd0;
            status_nonfinite <= 1'b0;
            status_weight_sat <= 1'b0;
        end else begin
            status_pivot_fail <= pivot_failed;
            status_fail_column <= failed_column;
            status_nonfinite <= nonfinite && solve_cancel;
            status_weight_sat <= (saturation || saturated_re || saturated_im) && !zero_weights;
        end
    end

endmodule
