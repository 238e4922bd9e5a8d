# Scan enable against both clocks

# Time scan_en against each clock at half the shift period
# scan_en reaches clock gates and scan flops in both domains, so it is given a delay against each clock, and its
# arrival against one clock is never captured by the other. The first delay replaces every earlier one on the port,
# so that the stale pre-tree entries go when the flow reads the file again after the tree.
set shift_half_period 5000
set_input_delay {*}$core_outside -max $shift_half_period [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -max $shift_half_period -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]
# scan_en's arrival against clk is not captured by pclk registers, which take its arrival against pclk
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
# scan_en's arrival against pclk is not captured by clk registers, which take its arrival against clk
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
