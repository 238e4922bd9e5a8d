# Functional mode

# Read the shared clocks for this mode
set timing_mode func
source constraints/clocks.sdc

# Hold scan_en low, because the functional mode never shifts and every clock gate then follows its own enable
set_case_analysis 0 [get_ports scan_en]

# Read the shared derates, port drivers and port budgets
source constraints/derates.sdc
source constraints/boundary.sdc
source constraints/stream_ports.sdc
source constraints/apb_ports.sdc
source constraints/scan_ports.sdc

# Give scan_en the budget of half the period that it has in every mode
# The case analysis above holds scan_en, so these delays time no path in this mode. The shift mode times it.
set scan_en_half [expr {[get_property [get_clocks clk] period] / 2}]
set_input_delay {*}$core_outside -max $scan_en_half [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Read the shared reset and crossing bounds
source constraints/crossings.sdc
