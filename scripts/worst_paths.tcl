# Worst path detail

# Take the corner, mode and path list from the environment
# One corner is loaded a session, because with several loaded the clock latencies mix corners.
set corner $::env(WORST_PATHS_CORNER)
set mode $::env(WORST_PATHS_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeregfile_64x64 fakeram_256x64 fakeram_256x128}
puts "worst_paths: $mode at $corner, paths from $::env(WORST_PATHS_LIST)"

# Read the libraries of the corner
foreach flavour {RVT LVT SLVT} {
    foreach group {AO_ OA_ SIMPLE_} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}${flavour}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the routed design, the mode's constraints and the extracted parasitics
read_db $::env(WORST_PATHS_DESIGN)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
read_spef $::env(WORST_PATHS_SPEF)

# Report each listed path with its clock paths, wires and loads
set list [open $::env(WORST_PATHS_LIST)]
set out [open $::env(WORST_PATHS_REPORT) w]
sta::redirect_string_begin
report_units
set units [sta::redirect_string_end]
if {![regexp {time 1(\S+)} $units -> time_unit]} {
    error "worst_paths: no time unit in report_units"
}
puts $out "# time unit $time_unit"
set count 0
while {[gets $list line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line "\t"] rank side start end
    set port [get_ports -quiet $start]
    if {$port ne ""} {
        set from [list -from $port]
    } else {
        set pin [get_pins $start]
        set from [list -from [get_cells -of_objects $pin] -through $pin]
    }
    set target [get_ports -quiet $end]
    if {$target eq ""} {
        set target [get_pins $end]
    }
    sta::redirect_string_begin
    report_checks -path_delay $side {*}$from -to $target -format full_clock_expanded \
        -fields {input_pin fanout cap slew} -digits 4
    set text [sta::redirect_string_end]
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        error "worst_paths: no path from $start to $end"
    }
    puts $out "### $rank $side $start $end"
    puts $out $text
    incr count
}
close $list
close $out
puts "worst_paths: $count paths written to $::env(WORST_PATHS_REPORT)"
