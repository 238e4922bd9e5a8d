// Basis generator

module basis_generator (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         scan_en,
    input  logic         sample_valid,
    input  logic [63:0]  sample_data,
    input  logic [8:0]   sample_index,
    input  logic         sample_first,
    input  logic         sample_last,
    output logic         update,
    output logic         update_first,
    output logic         update_last,
    output logic [575:0] basis_values,
    output logic [31:0]  basis_surv
);

    logic [11:1] stage_valid;
    logic        input_clk;
    logic        phasor_clk;
    logic        hold_clk;
    logic        tap_clk;
    logic [31:0] reference;
    logic [31:0] surv;
    logic [8:0]  index;
    logic        first;
    logic        last;
    logic [31:0] reference_hold;
    logic [31:0] surv_hold;
    logic        first_hold;
    logic        last_hold;
    logic [15:0] cosine;
    logic [15:0] sine;
    logic [15:0] plus_i;
    logic [15:0] plus_q;
    logic [15:0] minus_i;
    logic [15:0] minus_q;
    logic [31:0] rotated [3];
    logic [31:0] tap [18];
    logic [31:0] tap_surv;

    // Track the sample through the pipeline
    // A new sample may enter only 9 or more cycles after the previous one, because the rotator
    // takes four cycles of its multiplier and the input register is read until the eighth cycle.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[10:1], sample_valid};
        end
    end

    assign update = stage_valid[11];
    assign update_first = first_hold;
    assign update_last = last_hold;

    // Capture the sample
    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (sample_valid | core_reset),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
        reference <= sample_data[31:0];
        surv <= sample_data[63:32];
        index <= sample_index;
        first <= sample_first;
        last <= sample_last;
    end

    // Phasor and rotation
    clock_gate u_phasor_gate (
        .clk         (clk),
        .enable      ((|stage_valid[3:1]) | core_reset),
        .test_enable (scan_en),
        .gated_clk   (phasor_clk)
    );

    phasor_rom u_phasor (
        .clk    (phasor_clk),
        .angle  (index),
        .cosine (cosine),
        .sine   (sine)
    );

    rotator u_rotator (
        .clk         (clk),
        .core_reset  (core_reset),
        .scan_en     (scan_en),
        .step        (stage_valid[10:4]),
        .reference_i (reference[15:0]),
        .reference_q (reference[31:16]),
        .cosine      (cosine),
        .sine        (sine),
        .plus_i      (plus_i),
        .plus_q      (plus_q),
        .minus_i     (minus_i),
        .minus_q     (minus_q)
    );

    // Hold the sample for the taps, since the next one may arrive before they load
    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (stage_valid[8] | core_reset),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        reference_hold <= reference;
        surv_hold <= surv;
        first_hold <= first;
        last_hold <= last;
    end

    // Order the bins as column offsets k + 1
    assign rotated[0] = {minus_q, minus_i};
    assign rotated[1] = reference_hold;
    assign rotated[2] = {plus_q, plus_i};

    // Shift the delay lines
    // During a core reset the lines shift zeros in on every cycle, which clears all six taps well
    // within the minimum reset length and saves a reset gate on every tap bit.
    clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (update | core_reset),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
        for (int k = 0; k < 3; k++) begin
            tap[k] <= core_reset ? 32'd0 : rotated[k];
        end
        for (int c = 3; c < 18; c++) begin
            tap[c] <= tap[c-3];
        end
        tap_surv <= core_reset ? 32'd0 : surv_hold;
    end

    always_comb begin
        for (int c = 0; c < 18; c++) begin
            basis_values[32*c +: 32] = tap[c];
        end
    end

    assign basis_surv = tap_surv;

endmodule
