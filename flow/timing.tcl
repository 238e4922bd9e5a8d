# Timing of a layout stage by path

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE).sdc
estimate_parasitics -placement

# Summarize the worst setup and hold
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_clock_min_period

# List every failing setup path, worst first
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set listing [open $::env(TIMING_PATHS) w]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $listing [format "%.1f\t%s\t%s" [get_property $path slack] $start $end]
}
close $listing
puts "timing: [llength $paths] failing endpoints listed in $::env(TIMING_PATHS)"

# Show the worst path in full
report_checks -path_delay max -fields {slew cap fanout} -digits 1
