# Leakage recovery by Vt swap

set platform $::env(FLOW_HOME)/platforms/asap7
set project [pwd]
set work [file normalize $::env(ECO_WORK)]
set modes $::env(ECO_MODES)
if {![llength $modes]} {
    error "eco: no modes given"
}
suppress_message STA 1212
suppress_message STA 1122
suppress_message STA 9719

# Libraries of one corner
proc corner_libraries {corner} {
    global platform
    set libraries {}
    foreach flavour {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib.gz]
        }
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram_256x128} {
        lappend libraries $platform/lib/NLDM/$macro.lib
    }
    return [lsort -unique $libraries]
}

# Load a database with extracted parasitics and every mode at the given corners
proc load_design {design corners spef} {
    global platform project modes
    foreach corner $corners {
        foreach library [corner_libraries $corner] {
            read_liberty $library
        }
    }
    read_db $design

    # Give the cuts their resistance
    # The technology LEF leaves every cut at zero ohms. Sign-off takes the platform's via values (setRC.tcl).
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }

    # Extract the routed wires
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef -name routed $spef

    # Read each mode's constraints into a scene per corner
    # The constraints name their includes from the project's root.
    set ::clock_tree_built 1
    cd $project
    set ::scenes {}
    foreach entry $modes {
        lassign [split $entry =] mode files
        set_mode $mode
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner] -spef routed
            lappend ::scenes ${mode}_$corner
        }
        foreach sdc [split $files ,] {
            read_sdc $sdc
        }

        # Stop on a register that the mode leaves unclocked
        # A clock gate whose enable or test enable is held at 1 passes no rising edge in some timers, and its
        # registers would then drop out of the timing without a failing slack.
        if {![check_setup -no_clock]} {
            check_setup -no_clock -verbose
            puts "eco: FAIL, mode $mode leaves register clock pins unclocked"
            exit 1
        }
    }
}

# Print the worst slacks and limit violations of every scene
proc report_scenes {label} {
    global scenes
    set failures 0
    foreach scene $scenes {
        set setup [worst_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        set slew [sta::max_slew_violation_count $scene]
        set capacitance [sta::max_capacitance_violation_count $scene]
        set fanout [sta::max_fanout_violation_count $scene]
        puts [format "eco: %s %-9s setup %8.2f ps  hold %7.2f ps  slew %d  capacitance %d  fanout %d" \
            $label $scene $setup $hold $slew $capacitance $fanout]
        if {$setup < 0 || $hold < 0 || $slew + $capacitance + $fanout > 0} {
            incr failures
        }
    }
    return $failures
}

# Confirm a finished database one corner at a time
if {[info exists ::env(ECO_CHECK_CORNER)]} {
    set corner $::env(ECO_CHECK_CORNER)
    puts "eco: checking $::env(ECO_DESIGN) at $corner"
    load_design $::env(ECO_DESIGN) $corner $work/check_$corner.spef
    set failures [report_scenes check]
    report_checks -path_delay max -format end -group_path_count 3
    report_checks -path_delay min -format end -group_path_count 3
    if {$failures} {
        puts "eco: FAIL, $failures scenes at $corner miss setup, hold or a limit"
        exit 1
    }
    puts "eco: PASS at $corner"
    exit 0
}

# Write the port paths as one session reads them
# Port delays count from a reference pin that each session picks from the corners it loads (see the port floor
# below). For the corners given, this writes each mode's reference pins and every port's worst setup and hold
# slack in each scene, so that one-corner and two-corner sessions can be compared (make port-sessions).
if {[info exists ::env(ECO_PORT_TABLE)]} {
    set corners $::env(ECO_PORT_CORNERS)
    puts "eco: port paths of $::env(ECO_DESIGN) at [join $corners {, }]"
    load_design $::env(ECO_DESIGN) $corners $work/ports_[join $corners _].spef
    set table [open $::env(ECO_PORT_TABLE) w]
    puts $table "# Port paths with [join $corners { and }] loaded, written by flow/eco_leakage.tcl (make port-sessions)"
    foreach entry $modes {
        set mode [lindex [split $entry =] 0]
        set_mode $mode
        set sdc $work/ports_[join $corners _]_$mode.sdc
        write_sdc $sdc
        set input [open $sdc]
        set references {}
        foreach {whole braced bare} [regexp -all -inline {\-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]} \
                [read $input]] {
            lappend references [expr {$braced ne "" ? $braced : $bare}]
        }
        close $input
        if {![llength $references]} {
            puts "eco: error, no reference pins in the $mode constraints that this session holds"
            exit 1
        }
        foreach pin [lsort -unique $references] {
            puts $table "reference\t$mode\t$pin"
        }
        foreach corner $corners {
            set scene ${mode}_$corner
            foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
                set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
                set slacks {}
                foreach delay {max min} {
                    # One path a path group, where the port reaches more than one clock
                    set found [lmap path [find_timing_paths -path_delay $delay $side $port -scene $scene] {
                        get_property $path slack
                    }]
                    lappend slacks [expr {[llength $found] ? [format %.2f [tcl::mathfunc::min {*}$found]] : "none"}]
                }
                puts $table "port\t$mode\t$corner\t[get_full_name $port]\t[join $slacks \t]"
            }
        }
    }
    close $table
    puts "eco: port paths written to [file tail $::env(ECO_PORT_TABLE)]"
    exit 0
}

# Load the closed database at the slow and fast corners
set start_time [clock seconds]
puts "eco: reading $::env(ECO_DESIGN)"
load_design $::env(ECO_DESIGN) {SS FF} $work/closed.spef
report_scenes closed

# Read the leakage and nominal delay of every cell
set table [open $::env(ECO_CELL_TABLE)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] master flavour leakage_typical leakage_slow delay
    dict set cell_leakage $master $leakage_typical
    dict set cell_delay $master $delay
}
close $table

# Margins
# The router's extraction and timer differ from sign-off's by a few ps at the endpoints near the limit, so
# every endpoint keeps this much slack, or what it had if that was less.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

proc endpoints_below {delay margin} {
    find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1
}

set start_slack [dict create max {} min {}]
foreach {delay margin} [list max $setup_margin min $hold_margin] {
    foreach end [endpoints_below $delay $margin] {
        dict set start_slack $delay [get_full_name [get_property $end endpoint]] [get_property $end slack]
    }
}
puts "eco: [dict size [dict get $start_slack max]] setup and [dict size [dict get $start_slack min]] hold endpoints start within the margins"

# Keep more slack on port paths
# Port delays count from a reference pin that each session picks anew from the corners and the clock arrivals
# it sees, and the credit for the clock path shared with the launch moves with that pin. On the 1.5 GHz grade's
# recovered database scan_out[26] read 16 ps more setup slack in this two-corner session than in a one-corner
# one, which is how sign-off and the check below time it, so swaps took it below zero there. Where the
# configuration sets ECO_PORT_MARGIN, every path from an input or to an output keeps the setup margin plus that
# much, or what it had if that was less.
set port_margin ""
set port_start [dict create]
proc port_paths {} {
    global port_margin
    concat \
        [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -slack_max $port_margin \
            -group_path_count 1000000 -endpoint_path_count 1] \
        [find_timing_paths -path_delay max -to [all_outputs] -slack_max $port_margin -group_path_count 1000000 \
            -endpoint_path_count 1]
}
proc port_key {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    return [get_full_name [expr {[get_property $end is_port] ? $end : $start}]]->[get_full_name $end]
}
if {$::env(ECO_PORT_MARGIN) ne ""} {
    set port_margin [expr {$setup_margin + $::env(ECO_PORT_MARGIN)}]
    foreach path [port_paths] {
        dict set port_start [port_key $path] [get_property $path slack]
    }
    puts "eco: [dict size $port_start] port paths start within [format %.1f $port_margin] ps"
}

# Leave the clock tree as built
# A swap on the tree moves the clock arrival at the port registers, which sign-off holds to the mean.
set clock_cells [dict create]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set clock_cells [string map {\\ {}} [[$iterm getInst] getName]] 1
            }
        }
    }
}
puts "eco: [dict size $clock_cells] clock tree cells left as built"

proc higher_threshold {master} {
    if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} next]} {
        return $next
    }
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} next]} {
        return $next
    }
    return ""
}

proc setup_slack {instance} {
    set slack 1e30
    foreach pin [get_pins -of_objects $instance -filter "direction==output"] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    return $slack
}

# Present delay of a cell at the slow corner, from the arrivals at its pins
proc present_delay {instance} {
    set latest_input 0
    set latest_output 0
    set sequential [get_property $instance is_sequential]
    foreach pin [get_pins -of_objects $instance] {
        set arrival [get_property $pin arrival_max]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            set latest_output [expr {max($latest_output, $arrival)}]
        } elseif {!$sequential || [get_property $pin is_register_clock]} {
            set latest_input [expr {max($latest_input, $arrival)}]
        }
    }
    return [expr {max(0.0, $latest_output - $latest_input)}]
}

# Least slack that an endpoint may keep
proc endpoint_floor {delay pin_name} {
    global setup_margin hold_margin start_slack
    set margin [expr {$delay eq "max" ? $setup_margin : $hold_margin}]
    if {[dict exists $start_slack $delay $pin_name]} {
        return [expr {min($margin, [dict get $start_slack $delay $pin_name] - 0.01)}]
    }
    return $margin
}

proc ends_failing {} {
    global setup_margin hold_margin port_margin port_start
    set failing {}
    foreach {delay margin} [list max $setup_margin min $hold_margin] {
        foreach end [endpoints_below $delay $margin] {
            if {[get_property $end slack] < [endpoint_floor $delay [get_full_name [get_property $end endpoint]]]} {
                lappend failing [list $delay $end]
            }
        }
    }
    if {$port_margin ne ""} {
        foreach path [port_paths] {
            set key [port_key $path]
            set floor $port_margin
            if {[dict exists $port_start $key]} {
                set floor [expr {min($port_margin, [dict get $port_start $key] - 0.01)}]
            }
            if {[get_property $path slack] < $floor} {
                lappend failing [list port $path]
            }
        }
    }
    return $failing
}

proc limits_failing {} {
    global scenes
    set count 0
    foreach scene $scenes {
        incr count [expr {[sta::max_slew_violation_count $scene] + [sta::max_capacitance_violation_count $scene] \
            + [sta::max_fanout_violation_count $scene]}]
    }
    return $count
}
set start_limits [limits_failing]

# Undo swaps of the batch and note why
proc undo {names reason} {
    global batch stop_reason
    foreach name $names {
        if {[dict exists $batch $name]} {
            lassign [dict get $batch $name] instance before
            replace_cell $instance $before
            dict unset batch $name
            dict set stop_reason $name $reason
        }
    }
}

# Instances on a pin's net
proc net_instances {pin} {
    set names {}
    set net [get_property $pin net]
    if {$net ne "" && $net ne "NULL"} {
        foreach neighbour [get_pins -of_objects $net] {
            if {![get_property $neighbour is_port]} {
                lappend names [get_full_name [get_property $neighbour instance]]
            }
        }
    }
    return $names
}

# Instances on the clock nets that reach a register
# A swapped register loads its clock net differently, which moves the clock of every register below that net.
proc clock_instances {register} {
    set names {}
    set pins [get_pins -of_objects $register -filter "is_register_clock==1"]
    for {set level 0} {$level < 40 && [llength $pins]} {incr level} {
        set upstream {}
        foreach pin $pins {
            set net [get_property $pin net]
            if {$net eq "" || $net eq "NULL"} {
                continue
            }
            foreach neighbour [get_pins -of_objects $net] {
                if {[get_property $neighbour is_port]} {
                    continue
                }
                set instance [get_property $neighbour instance]
                lappend names [get_full_name $instance]
                if {[get_property $neighbour direction] eq "output"} {
                    lappend upstream {*}[get_pins -of_objects $instance -filter "direction==input&&is_clock==1"]
                }
            }
        }
        set pins $upstream
    }
    return $names
}

# Instances around a path, in widening rings
# Ring 1 holds the path's cells and the clock nets of its two registers, ring 2 adds every cell on the nets of
# those cells, and ring 3 is the endpoint's whole fan-in. The timer carries the slowest slew of all of a cell's
# inputs to its output, so a slower side input also slows the path.
proc path_ring {end ring} {
    if {$ring == 3} {
        return [lmap cell [get_fanin -to [get_property $end endpoint] -only_cells] {get_full_name $cell}]
    }
    set cells {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
            lappend cells [get_property $pin instance]
        }
    }
    set names [lmap cell $cells {get_full_name $cell}]
    if {[llength $cells]} {
        lappend names {*}[clock_instances [lindex $cells 0]] {*}[clock_instances [lindex $cells end]]
    }
    if {$ring == 2} {
        foreach cell [lsort -unique $cells] {
            foreach pin [get_pins -of_objects $cell] {
                lappend names {*}[net_instances $pin]
            }
        }
    }
    return [lsort -unique $names]
}

proc batch_members {names} {
    global batch
    set members {}
    foreach name $names {
        if {[dict exists $batch $name]} {
            lappend members $name
        }
    }
    return $members
}

# Instances around the pins that break a slew, load or fanout limit
proc limit_instances {} {
    global work
    report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits > $work/limits.rpt
    set report [open $work/limits.rpt]
    set names {}
    foreach line [split [read $report] \n] {
        if {[regexp {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+} $line -> pin_name]} {
            set pin [get_pins $pin_name]
            lappend names [get_full_name [get_property $pin instance]] {*}[net_instances $pin]
        }
    }
    close $report
    return [lsort -unique $names]
}

# Settle a batch
# Each failing endpoint undoes the batch's swaps in the narrowest ring around its worst path that holds any,
# round after round. A round that finds none undoes the whole batch.
proc settle_batch {} {
    global batch start_limits
    while {[dict size $batch]} {
        set failing [ends_failing]
        set limits [limits_failing]
        if {![llength $failing] && $limits <= $start_limits} {
            return
        }
        set before [dict size $batch]
        foreach entry $failing {
            lassign $entry delay end
            set endpoint [get_property $end endpoint]
            if {$delay ne "port"
                    && [get_property $endpoint slack_$delay] >= [endpoint_floor $delay [get_full_name $endpoint]]} {
                continue
            }
            foreach ring {1 2 3} {
                set members [batch_members [path_ring $end $ring]]
                if {[llength $members]} {
                    undo $members [dict get {max "setup path" min "hold path" port "port path"} $delay]
                    break
                }
            }
        }
        if {$limits > $start_limits} {
            undo [limit_instances] "slew or load"
        }
        if {[dict size $batch] == $before} {
            undo [dict keys $batch] "batch undone"
        }
    }
}

# Swap in passes, each taking a cell one step up: SLVT to LVT, LVT to RVT
# Batches shrink from pass to pass. The last pass tries every cell that is left, 25 at a time, without the
# estimate of the delay added, and leaves the verdict to the timer.
set stop_reason [dict create]
set swapped [dict create]
set batch_size $::env(ECO_BATCH)
set passes 5
for {set pass 1} {$pass <= $passes} {incr pass} {
    set last [expr {$pass == $passes}]
    if {$last} {
        set batch_size 25
    }

    # Rank the candidates by leakage saved per ps of nominal delay added
    set candidates {}
    foreach instance [get_cells *] {
        set master [get_property $instance ref_name]
        set next [higher_threshold $master]
        set name [get_full_name $instance]
        if {$next eq "" || [dict exists $clock_cells $name] || ![dict exists $cell_leakage $next]} {
            continue
        }
        if {!$last && [dict exists $stop_reason $name] && [dict get $stop_reason $name] eq "setup slack"} {
            continue
        }
        set saved [expr {[dict get $cell_leakage $master] - [dict get $cell_leakage $next]}]
        set step [expr {[dict get $cell_delay $master] > 0 ? [dict get $cell_delay $next] / [dict get $cell_delay $master] - 1 : 0}]
        set cost [expr {max(0.5, [dict get $cell_delay $next] - [dict get $cell_delay $master])}]
        lappend candidates [list [expr {$saved / $cost}] $instance $name $master $next $step]
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]
    puts "eco: pass $pass, [llength $candidates] candidates, batches of $batch_size"

    # Choose each batch on the slack before it, then swap, check and settle it
    # The estimate scales the present delay by the library's step. A slower cell also slows the slew into the
    # next one, so it carries a quarter more.
    set accepted 0
    set chosen {}
    set seen 0
    foreach candidate $candidates {
        lassign $candidate rank instance name master next step
        incr seen
        set added [expr {$last ? 0.0 : 1.25 * $step * [present_delay $instance]}]
        if {[setup_slack $instance] - $added < $setup_margin} {
            dict set stop_reason $name "setup slack"
        } else {
            lappend chosen $instance $name $master $next
        }
        if {[llength $chosen] < 4 * $batch_size && $seen < [llength $candidates]} {
            continue
        }
        set batch [dict create]
        foreach {instance name master next} $chosen {
            replace_cell $instance $next
            dict set batch $name [list $instance $master]
        }
        set tried [dict size $batch]
        settle_batch
        foreach name [dict keys $batch] {
            dict set swapped $name 1
            dict unset stop_reason $name
        }
        incr accepted [dict size $batch]
        if {!$last || $seen % 2000 < 4 * $batch_size || $seen == [llength $candidates]} {
            puts [format "eco: pass %d, %d of %d seen, kept %d of %d, worst setup %.2f ps, hold %.2f ps" \
                $pass $seen [llength $candidates] [dict size $batch] $tried [worst_slack -max] [worst_slack -min]]
        }
        set chosen {}
    }
    puts "eco: pass $pass swapped $accepted cells"
    if {$accepted == 0 && !$last} {
        set pass [expr {$passes - 1}]
    }
    set batch_size [expr {max(25, $batch_size / 4)}]
}
puts "eco: [dict size $swapped] cells swapped in [expr {[clock seconds] - $start_time}] s"

# Report the result in the same session
set failures [report_scenes recovered]

# List the cells left above RVT, with the reason
set flavour_count [dict create RVT 0 LVT 0 SLVT 0]
set left [open $work/left_above_rvt.tsv w]
puts $left "instance\tmaster\treason\tsetup_slack_ps"
foreach instance [get_cells *] {
    set master [get_property $instance ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    dict incr flavour_count [dict get {R RVT L LVT SL SLVT} $suffix]
    if {$suffix eq "R"} {
        continue
    }
    set name [get_full_name $instance]
    if {[dict exists $clock_cells $name]} {
        set reason "clock tree"
    } elseif {[dict exists $stop_reason $name]} {
        set reason [dict get $stop_reason $name]
    } else {
        set reason "setup slack"
    }
    puts $left [format "%s\t%s\t%s\t%.1f" $name $master $reason [setup_slack $instance]]
}
close $left
puts "eco: cells by threshold: $flavour_count"

if {$failures} {
    puts "eco: FAIL, $failures scenes miss setup, hold or a limit after recovery"
    exit 1
}

# Write the recovered database and its DEF
write_db $::env(ECO_OUTPUT).odb
write_def $::env(ECO_OUTPUT).def
puts "eco: wrote $::env(ECO_OUTPUT).odb and .def"
