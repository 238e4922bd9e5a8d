# Scan shift mode

# Read the shared clocks for this mode
set timing_mode shift
source constraints/clocks.sdc

# Leave scan_en free
# In shift both clocks run together at the 10 ns shift period, and scan_en changes only then. Left free, it is
# timed into the SE pin of every scan flop and the test enable of every clock gate, and every clock gate passes the
# clock to the registers behind it. The paths that exist only with scan_en at 0 are timed here at the shift period
# as well; none of them binds at that period, and their hold checks are those of the func mode.

# Read the shared derates, port drivers and port budgets
source constraints/derates.sdc
source constraints/boundary.sdc
source constraints/stream_ports.sdc
source constraints/apb_ports.sdc
source constraints/scan_ports.sdc

# Time scan_en against each clock at half the shift period
# scan_en reaches clock gates and scan flops in both domains. Since the two clocks run together in shift, its delay
# against each clock is timed at the registers of both, a period later for setup and on the same edge for hold,
# with no exception. (The layout flow reads the same delays from scan_enable.sdc.)
set shift_half_period 5000
set_input_delay {*}$core_outside -max $shift_half_period [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -max $shift_half_period -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]

# Read the shared reset and crossing bounds
source constraints/crossings.sdc
