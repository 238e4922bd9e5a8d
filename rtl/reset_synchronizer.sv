// Reset synchronizer

module reset_synchronizer (
    input  logic clk,
    input  logic reset_n_in,
    output logic reset_out
);

    logic reset_n_sync;
    logic hold_first;
    logic hold_second;

    // Synchronize the pin, then stretch by two cycles.
    // Every flop resets synchronously, so the reset must stay asserted long enough for every
    // clock gate to open and for the gated groups to take at least one edge.
    synchronizer u_sync (
        .clk      (clk),
        .data_in  (reset_n_in),
        .data_out (reset_n_sync)
    );

    always_ff @(posedge clk) begin
        hold_first <= reset_n_sync;
        hold_second <= hold_first;
        reset_out <= ~(reset_n_sync & hold_first & hold_second);
    end

endmodule
