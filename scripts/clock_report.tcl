# Clock tree report

# Take the design, corner and mode from the environment
# One corner is loaded a session, because with several loaded the latencies mix corners.
set design $::env(CLOCK_REPORT_DESIGN)
set corner [expr {[info exists ::env(CLOCK_REPORT_CORNER)] ? $::env(CLOCK_REPORT_CORNER) : "SS"}]
set sdc [expr {[info exists ::env(CLOCK_REPORT_SDC)] ? $::env(CLOCK_REPORT_SDC) : "constraints/func.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeregfile_64x64 fakeram_256x64 fakeram_256x128}
puts "clock_report: $design at $corner with $sdc"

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

# Read the layout
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
        read_lef $lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    read_def $design
}

# Read the constraints as after the clock tree
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl

# Use the corner's extracted parasitics where they are given, else estimate them from the placement
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
    read_spef $::env(CLOCK_REPORT_SPEF)
} else {
    estimate_parasitics -placement
}

# Count the sinks of each clock
foreach clock [all_clocks] {
    set sinks [llength [all_registers -clock [get_name $clock] -edge_triggered -clock_pins]]
    puts "clock_report: [get_name $clock], $sinks register and macro clock pins"
}

# Report insertion delay and skew per clock
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -setup -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1
puts "clock_report: done"
