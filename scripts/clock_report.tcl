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
sta::redirect_string_begin
report_clock_skew -setup -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1
set skew_report [sta::redirect_string_end]
puts $skew_report

# Keep the worst skew of each clock for the table
set rows {}
set clock_name ""
foreach line [split $skew_report "\n"] {
    if {[regexp {^Clock (\S+)} $line -> name]} {
        set clock_name $name
    } elseif {[regexp {^\s*(-?[0-9.]+) (setup|hold) skew} $line -> value check]} {
        lappend rows [list skew $clock_name $check $value]
    }
}
if {[llength $rows] != 2 * [llength [all_clocks]]} {
    error "clock_report: found [llength $rows] skew figures for [llength [all_clocks]] clocks"
}

# Late and early clock arrival at every clock pin
# Arrivals carry the SDC's derates, as the latency report above does. Macro pins are taken without the macros'
# internal latency, and clock-gate pins are kept apart from the registers.
set macros_pattern "fake*"
array set late {}
array set early {}
array set latest {}
foreach pin [get_pins -quiet {*/CLK */clk */rclk */wclk}] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $cell]} {
        set kind gate
    } elseif {[string match $macros_pattern $cell]} {
        set kind macro
    } else {
        set kind register
    }
    foreach clock [get_property $pin clocks] {
        set key [get_name $clock],$kind
        set arrival [get_property $pin arrival_max_rise]
        lappend late($key) [list $arrival $pin]
        lappend early($key) [get_property $pin arrival_min_rise]
    }
}
foreach key [lsort [array names late]] {
    lassign [split $key ,] clock kind
    set sorted [lsort -real -index 0 $late($key)]
    set values [lmap item $sorted {lindex $item 0}]
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set early_min [tcl::mathfunc::min {*}$early($key)]
    lappend rows [list arrival $clock $kind $count [lindex $values 0] $mean [lindex $values end] $early_min]
    puts [format "clock_report: %s %s pins %d, late arrival min %.1f mean %.1f max %.1f, early min %.1f" \
              $clock $kind $count [lindex $values 0] $mean [lindex $values end] $early_min]
    if {$kind eq "register"} {
        set latest($clock) [lindex $sorted end 1]
        set typical($clock) [lindex $sorted [expr {$count / 2}] 1]
    }
}

# Walk a clock pin back to its port
# Each step gives the pin, its cell, the delay of the cell or wire that ends there, and the late arrival.
proc clock_path {sink} {
    set steps {}
    set pin $sink
    set edge rise
    while {1} {
        lappend steps [list pin $pin $edge]
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter {direction == output}]
        if {$driver eq ""} {
            set port [get_ports -of_objects $net]
            lappend steps [list port $port $edge]
            break
        }
        lappend steps [list pin $driver $edge]
        set instance [get_property $driver instance]
        if {[string match INV* [get_property $instance ref_name]]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        set inputs [get_pins -of_objects $instance -filter {direction == input}]
        set clock_inputs [lsearch -all -inline -regexp [lmap input $inputs {get_full_name $input}] {/(A|CLK)$}]
        if {[llength $clock_inputs] != 1} {
            error "clock_report: no single clock input on [get_full_name $instance]"
        }
        set pin [get_pins $clock_inputs]
    }
    set result {}
    set previous 0.0
    foreach step [lreverse $steps] {
        lassign $step type object edge
        set arrival [get_property $object arrival_max_$edge]
        if {$type eq "port"} {
            lappend result [list [get_full_name $object] port $arrival $arrival]
        } else {
            set cell [get_property [get_property $object instance] ref_name]
            lappend result [list [get_full_name $object] $cell [expr {$arrival - $previous}] $arrival]
        }
        set previous $arrival
    }
    return $result
}

# Break the latest and a typical register's clock path into cells and wires
foreach clock [lsort [array names latest]] {
    foreach {label sink} [list latest $latest($clock) typical $typical($clock)] {
        set step 0
        set cells 0.0
        set wires 0.0
        set port 0.0
        set previous ""
        foreach item [clock_path $sink] {
            lassign $item name cell delay arrival
            # The first step holds the SDC's driving cell at the port as well as the first wire
            if {$cell eq "port"} {
                set part start
            } elseif {$previous eq "port"} {
                set part port
                set port $delay
            } elseif {[get_property [get_pins $name] direction] eq "output"} {
                set part cell
                set cells [expr {$cells + $delay}]
            } else {
                set part wire
                set wires [expr {$wires + $delay}]
            }
            set previous $cell
            lappend rows [list path $clock $label $step $name $cell $part $delay $arrival]
            incr step
        }
        puts [format "clock_report: %s %s register %s, %.1f ps at the port, %.1f ps in cells, %.1f ps in wires" \
                  $clock $label [get_full_name $sink] $port $cells $wires]
    }
}

# Write the table for the summary
if {[info exists ::env(CLOCK_REPORT_TABLE)]} {
    set table [open $::env(CLOCK_REPORT_TABLE) w]
    puts $table "# corner $corner"
    foreach row $rows {
        puts $table [join $row "\t"]
    }
    puts $table "# end"
    close $table
    puts "clock_report: table $::env(CLOCK_REPORT_TABLE)"
}
puts "clock_report: done"
