// Sum read-out

module read_out #(
    parameter int LANES = 6
) (
    input  logic                  clk,
    input  logic                  core_reset,
    input  logic                  scan_en,
    input  logic                  readout_valid,
    input  logic [2:0]            readout_lane,
    input  logic [LANES*48-1:0]   lane_sum_re,
    input  logic [LANES*48-1:0]   lane_sum_im,
    output logic                  load_valid,
    output logic [47:0]           load_sum_re,
    output logic [47:0]           load_sum_im
);

    logic [3:1] valid;
    logic [2:0] lane [1:3];
    logic       load_clk;
    logic [95:0] lane_sum [8];

    // Follow the request until the lane has registered its read data
    always_ff @(posedge clk) begin
        if (core_reset) begin
            valid <= '0;
            load_valid <= 1'b0;
        end else begin
            valid <= {valid[2:1], readout_valid};
            load_valid <= valid[3];
        end
        lane[1] <= readout_lane;
        lane[2] <= lane[1];
        lane[3] <= lane[2];
    end

    // Select the lane
    clock_gate u_load_gate (
        .clk         (clk),
        .enable      (valid[3] | core_reset),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
    );

    always_comb begin
        for (int l = 0; l < 8; l++) begin
            if (l < LANES) begin
                lane_sum[l] = {lane_sum_im[48*l +: 48], lane_sum_re[48*l +: 48]};
            end else begin
                lane_sum[l] = '0;
            end
        end
    end

    always_ff @(posedge load_clk) begin
        {load_sum_im, load_sum_re} <= lane_sum[lane[3]];
    end

endmodule
