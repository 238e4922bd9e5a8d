# Scan shift mode

# Read the shared clocks for this mode
set timing_mode shift
source constraints/clocks.sdc

# Leave scan_en free
# In shift both clocks run at the 10 ns shift period, and scan_en changes only then. Left free, it is timed into
# the SE pin of every scan flop and the test enable of every clock gate, and every clock gate passes the clock to
# the registers behind it. The paths that exist only with scan_en at 0 are timed here at the shift period as
# well; none of them binds at that period, and their hold checks are those of the func mode.

# Read the shared derates, port drivers and port budgets
source constraints/derates.sdc
source constraints/boundary.sdc
source constraints/stream_ports.sdc
source constraints/apb_ports.sdc
source constraints/scan_ports.sdc

# Time scan_en against each clock at half the shift period
source constraints/scan_enable.sdc

# Read the shared reset and crossing bounds
source constraints/crossings.sdc
