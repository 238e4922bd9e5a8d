# Layout flow constraints

# Read the shared clocks for this mode
set timing_mode flow
source constraints/clocks.sdc

# Leave scan_en free
# With scan_en held at 1 the timer passes no edge through a clock gate, so shift paths behind the gates would get no
# hold repair. The shift mode leaves it free as well, and the func mode holds it at 0.

# Read the shared derates, port drivers and port budgets
source constraints/derates.sdc
source constraints/boundary.sdc
source constraints/stream_ports.sdc
source constraints/apb_ports.sdc
source constraints/scan_ports.sdc

# Time scan_en against each clock
source constraints/scan_enable.sdc

# Give scan_en 14 core periods for setup, with hold on the launch edge
# scan_en is held at 0 in functional operation and changes only while both clocks run at the 10 ns shift period,
# so no clk edge that captures it comes sooner than 10 ns after a change. 14 core periods (9,926 ps at 709 ps,
# 9,324 ps at 666 ps) stay under that period, and the delay of half the shift period is the one that sign-off
# gives it in shift mode.
set_multicycle_path -setup 14 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold 13 -from [get_ports scan_en] -to [get_clocks clk]

# Read the shared reset and crossing bounds
source constraints/crossings.sdc
