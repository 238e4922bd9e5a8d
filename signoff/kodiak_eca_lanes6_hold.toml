# Weight hold ECO of kodiak_eca_lanes6, on its recovered database (designs/kodiak_eca_lanes6_hold.json)
# The design description names the patched copy's RTL, bench, vectors and model, which make LANES=6 hold-source
# writes into build/lanes6_hold/src.
include = ["signoff/kodiak_eca_lanes6.limits.toml", "signoff/kodiak_eca.common.toml", "signoff/kodiak_eca.modes.toml", "signoff/kodiak_eca_lanes6.power.toml"]
design = "designs/kodiak_eca_lanes6_hold.json"
patience = 3

[files]
synth = "build/lanes6_hold/synth/kodiak_eca.v"
def = "build/lanes6_hold/eco/kodiak_eca.def"
gds = "build/lanes6_hold/eco/kodiak_eca.gds"

[frozen]
start = "build/lanes6/eco/kodiak_eca.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6", "V7"]
# The nine new registers, which join the clock tree, and the 89 nets that the ECO adds or reconnects.
# scripts/hold_except.py holds the list to the ECO's change list. The ECO's gates stand on no start cell's
# place and join no clock net, so they change nothing that this table keeps, and sign-off refuses their names.
except = [
    "u_batch.load_hold$_DFF_P_", "u_input.accepted_hold$_DFF_P_", "u_registers.control_hold$_DFFE_PP_",
    "u_registers.u_config.config_hold$_DFF_P_", "u_registers.u_config.snapshot_hold$_DFF_P_",
    "u_solve.adapted$_DFFE_PP_", "u_solve.bank_hold[0]$_DFFE_PP_", "u_solve.bank_hold[1]$_DFFE_PP_",
    "u_solve.solve_hold$_DFFE_PP_",
    "_019198_", "_019210_", "_019360_", "_019399_", "_019400_", "_019509_", "_019589_", "_019644_", "_019662_",
    "_019665_", "_023185_", "_026036_", "_026058_", "_026062_", "_047889_", "_049129_", "_049196_", "_049197_",
    "_068186_", "_069221_", "_069223_", "_069224_", "_090385_", "_090386_", "clknet_0__020904_",
    "clknet_0__020965_", "clknet_leaf_0__020910_", "clknet_leaf_1__020908_", "clknet_leaf_1__020909_",
    "clknet_leaf_2__020907_", "clknet_leaf_2_pclk", "clknet_leaf_68_clk", "hold_accepted_next_output",
    "hold_adapted_next_output", "hold_bank0_next_output", "hold_bank0_select_output", "hold_bank1_load_output",
    "hold_bank1_next_output", "hold_bank1_value_output", "hold_config_next_output", "hold_control_next_output",
    "hold_control_value_output", "hold_delay_net1", "hold_held_n_output", "hold_load_next_output",
    "hold_nonfinite_next_output", "hold_read_data_output", "hold_read_select_n_output",
    "hold_snapshot_value_output", "hold_solve_bank_output", "hold_solve_keep_output", "hold_solve_next_output",
    "hold_solve_select_output", "hold_solve_start_output", "hold_solve_value_output", "hold_tap_0_output",
    "hold_tap_1_output", "hold_tap_2_output", "hold_tap_3_output", "hold_tap_4_output", "hold_tap_5_output",
    "hold_tap_6_output", "hold_weight_sat_next_output", "hold_weight_valid_next_output", "net102", "net11518",
    "net11547", "net3847", "net3852", "net3855", "net461", "net474", "net4928", "net493", "net500", "net5701",
    "net6932", "net7494", "net7495", "net7496", "u_batch.load_hold_n", "u_input.accepted_hold_n",
    "u_registers.control_hold_n", "u_registers.u_config.config_hold_n", "u_registers.u_config.snapshot_hold_n",
    "u_solve.adapted_n", "u_solve.bank_hold_n[0]", "u_solve.bank_hold_n[1]", "u_solve.solve_hold_n"
]
reason = "The ECO adds the HOLD registers and their gates beside their CANCEL twins and routes only the nets that it adds or reconnects, so every start cell, the clock tree and the other wires on M1 to M7 stay as signed off"

[[goal]]                            # the script's 9 registers and 32 gates; fill aside
figure = "cells_added"
max = 41

[[goal]]                            # the script's 41 new nets and 48 reconnected ones
figure = "nets_rerouted"
max = 89

[[goal]]                            # the ECO places new cells on fill sites alone
figure = "cells_moved"
max = 0

[[goal]]                            # the recovered 2.118047 mW at TT (run 026) and 0.0000053 mW of the 41 new cells
figure = "leakage_power_mw"
max = 2.11806

[[goal]]                            # the recovered 153.262 mW (run 026), 0.0041 mW in the new cells, the rest in the nets that gained pins
figure = "power_mw"
max = 153.27

[[goal]]                            # release 1.1's 308.356 ps at SS, within 2 ps, for a chip balanced to it
figure = "clock_arrival_clk_func_SS_ns"
min = 0.30636
max = 0.31036

[[goal]]                            # release 1.1's 165.042 ps at FF, within 2 ps
figure = "clock_arrival_clk_func_FF_ns"
min = 0.16304
max = 0.16704
