// Lane schedule

module lane_schedule #(
    parameter int LANES = 6,
    parameter int LANE = 0
) (
    input  logic [5:0] slot,
    output logic       active,
    output logic [4:0] p_index,
    output logic [4:0] q_index
);

    localparam int SLOTS = (189 + LANES - 1) / LANES;

    // Map accumulation index a = slot * LANES + LANE to its operands
    // Gram entry a = p (p + 1) / 2 + q gives (p, q); cross entry a = 171 + c gives (c, 18), where
    // operand 18 is the surveillance value. Indexes from 189 on are idle.
    function automatic logic [10:0] entry(input int slot_number);
        int index;
        logic [10:0] result;
        index = slot_number * LANES + LANE;
        result = '0;
        if (index < 171) begin
            for (int p = 0; p < 18; p++) begin
                if (index >= p * (p + 1) / 2 && index < (p + 1) * (p + 2) / 2) begin
                    result = {1'b1, 5'(p), 5'(index - p * (p + 1) / 2)};
                end
            end
        end else if (index < 189) begin
            result = {1'b1, 5'(index - 171), 5'd18};
        end
        return result;
    endfunction

    logic [10:0] table_entry [64];

    for (genvar i = 0; i < 64; i++) begin : g_entry
        assign table_entry[i] = (i < SLOTS) ? entry(i) : 11'd0;
    end

    assign {active, p_index, q_index} = table_entry[slot];

endmodule
