# Layout flow constraints

# Read the shared clocks for this mode
set timing_mode flow
source constraints/clocks.sdc

# Leave scan_en free
# With scan_en held at 1 the timer passes no edge through a clock gate, so shift paths behind the gates would get no
# hold repair. The sign-off modes hold scan_en by case analysis instead.

# Read the shared derates, port drivers and port budgets
source constraints/derates.sdc
source constraints/boundary.sdc
source constraints/stream_ports.sdc
source constraints/apb_ports.sdc
source constraints/scan_ports.sdc

# Time scan_en against each clock
# scan_en reaches clock gates and scan flops in both domains, so it is given a delay against each clock, and its
# arrival against one clock is never captured by the other. The first delay replaces every earlier one on the port,
# so that the stale pre-tree entries go when the file is read again after the tree.
set shift_half_period 5000
set_input_delay {*}$core_outside -max $shift_half_period [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -max $shift_half_period -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]

# Give scan_en 14 clk cycles for setup, with hold on the launch edge
# scan_en is held at 0 in functional operation and changes only while both clocks run at the 10 ns shift period,
# so no clk edge that captures it comes sooner than 10 ns after a change. 14 cycles of 709 ps (9,926 ps) stay
# under that period, and the delay of half the shift period above is the one that sign-off gives it in shift mode.
set_multicycle_path -setup 14 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold 13 -from [get_ports scan_en] -to [get_clocks clk]

# Read the shared reset and crossing bounds
source constraints/crossings.sdc
