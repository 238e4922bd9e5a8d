# Weight hold ECO

set platform $::env(FLOW_HOME)/platforms/asap7
set project [pwd]
set work [file normalize $::env(HOLD_ECO_WORK)]
set stage $::env(HOLD_ECO_STAGE)
set modes $::env(HOLD_ECO_MODES)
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

# Read a database or DEF
proc read_layout {design} {
    if {[file extension $design] eq ".odb"} {
        read_db $design
        return
    }
    foreach lef $::env(HOLD_ECO_LEFS) {
        read_lef $lef
    }
    read_def $design
}

# Load and extract a layout
proc load_design {design corners spef} {
    global platform project modes
    foreach corner $corners {
        foreach library [corner_libraries $corner] {
            read_liberty $library
        }
    }
    read_layout $design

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

    # Read the modes by corner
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
        if {![check_setup -no_clock]} {
            check_setup -no_clock -verbose
            puts "eco: FAIL, mode $mode leaves register clock pins unclocked"
            exit 1
        }
    }
}

# Report every scene
proc report_scenes {label} {
    set failures 0
    foreach scene $::scenes {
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

# Endpoints below a margin
proc endpoints_below {delay margin} {
    find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1
}

# Change list
# Each round of repair reads the list of the round before and writes its own. A fill cell that an earlier
# stage added and a later one takes away leaves the list.
set changes [dict create]
set round [expr {[info exists ::env(HOLD_ECO_ROUND)] ? $::env(HOLD_ECO_ROUND) : 1}]
set changes_file ""
if {$stage eq "repair"} {
    set changes_file $work/changes_$round.tsv
} elseif {$stage eq "check" && $::env(HOLD_ECO_LABEL) ne "recovered"} {
    set changes_file $work/changes.tsv
}
if {$changes_file ne ""} {
    set table [open $changes_file]
    gets $table
    while {[gets $table line] >= 0} {
        lassign [split $line \t] kind name reason
        dict set changes [list $kind $name] $reason
    }
    close $table
}

proc note_change {kind name reason} {
    global changes
    if {$kind eq "cell_removed" && [dict exists $changes [list cell_added $name]]} {
        dict unset changes [list cell_added $name]
        return
    }
    if {$kind eq "net_reconnected" && [dict exists $changes [list net_added $name]]} {
        return
    }
    if {![dict exists $changes [list $kind $name]]} {
        dict set changes [list $kind $name] $reason
    } elseif {[string first $reason [dict get $changes [list $kind $name]]] < 0} {
        dict append changes [list $kind $name] ", $reason"
    }
}

proc write_changes {file} {
    global changes
    set table [open $file.new w]
    puts $table "kind\tname\treason"
    foreach key [lsort [dict keys $changes]] {
        puts $table "[join $key \t]\t[dict get $changes $key]"
    }
    close $table
    file rename -force $file.new $file
}

# Strict netlist queries
proc find_instance {name} {
    set instance [[ord::get_db_block] findInst $name]
    if {$instance eq "NULL"} {
        error "eco: no instance $name"
    }
    return $instance
}

proc pin_net {instance pin} {
    set iterm [$instance findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$instance getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc expect_cell {instance pattern} {
    set master [[$instance getMaster] getName]
    if {![string match $pattern $master]} {
        error "eco: [$instance getName] is $master, where $pattern was expected"
    }
    return $instance
}

proc expect_same {first second what} {
    if {$first ne $second} {
        error "eco: $what: [$first getName] where [$second getName] was expected"
    }
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: net [$net getName] has no driving cell"
}

# Register behind a net
# Returns the register and 0 where the net carries its value, 1 where it carries the complement.
proc register_behind {net} {
    set inverted 0
    for {set depth 0} {$depth < 16} {incr depth} {
        set cell [driver $net]
        set master [[$cell getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list $cell [expr {!$inverted}]]
        }
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match BUF* $master]} {
            error "eco: [$net getName] is driven by [$cell getName] ($master), not by a register through buffers"
        }
        set net [pin_net $cell A]
    }
    error "eco: no register within 16 buffers of [$net getName]"
}

proc expect_register {net name inverted what} {
    lassign [register_behind $net] register polarity
    if {[$register getName] ne $name || $polarity != $inverted} {
        error "eco: $what: [$net getName] carries [expr {$polarity ? "the complement of " : ""}][$register getName]"
    }
}

# Buffered input port
proc port_buffer_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} {
            break
        }
        set cell [[lindex $loads 0] getInst]
        if {![string match BUF* [[$cell getMaster] getName]]} {
            break
        }
        set net [pin_net $cell Y]
    }
    if {$depth == 0} {
        error "eco: port $port has no input buffer"
    }
    return $net
}

# Inverted copy of a net
proc inverter_on {net} {
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[$iterm isInputSignal] && [string match INV* [[$cell getMaster] getName]]} {
            return [pin_net $cell Y]
        }
    }
    error "eco: [$net getName] has no inverter among its loads"
}

# Setup slack of a net
# The slack is noted once, on the design as it was before the edit.
set slack_noted [dict create]
proc net_slack {net} {
    global slack_noted
    if {[dict exists $slack_noted $net]} {
        return [dict get $slack_noted $net]
    }
    set slack 1e30
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
    }
    dict set slack_noted $net $slack
    return $slack
}

# Quietest copy of a register
# Each new load slows the paths through the net it joins, so new logic reads the net of the register's buffer
# tree with the most slack.
proc quietest_copy {net} {
    lassign [register_behind $net] register inverted
    set best $net
    set best_slack [net_slack $net]
    set level [list [list [pin_net $register QN] 1]]
    for {set depth 0} {$depth < 16 && [llength $level]} {incr depth} {
        set next {}
        foreach entry $level {
            lassign $entry candidate polarity
            if {$polarity == $inverted && [net_slack $candidate] > $best_slack} {
                set best $candidate
                set best_slack [net_slack $candidate]
            }
            foreach iterm [$candidate getITerms] {
                set cell [$iterm getInst]
                set master [[$cell getMaster] getName]
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
                    lappend next [list [pin_net $cell Y] [expr {[string match INV* $master] ? !$polarity : $polarity}]]
                }
            }
        }
        set level $next
    }
    return $best
}

# Taps on slow nets
# New logic reads a net with less setup slack than this through a buffer of its own at the net's nearest pin,
# or through a copy of the net's inverter or buffer. A branch of a few microns from a weak inverter cost up to
# 20 ps on the solve unit's start decode, which had 16 ps.
set tap_threshold 60
set taps [dict create]
proc tapped {net} {
    global tap_threshold taps changes
    set name [$net getName]
    if {[dict exists $changes [list net_added $name]] || [$net getSigType] ne "SIGNAL"} {
        return $net
    }
    if {[dict exists $taps $name]} {
        return [dict get $taps $name]
    }
    set slack [net_slack $net]
    if {$slack >= $tap_threshold} {
        return $net
    }
    set source [driver $net]
    set reason [format "reads %s (%.1f ps of setup slack) for the new logic" $name $slack]
    if {[regexp {^(INV|BUF)} [[$source getMaster] getName]]} {
        set input [tapped [pin_net $source A]]
        set buffer_name hold_tap_[dict size $taps]
        set output [copy_gate $source $buffer_name [dict create A $input] $reason]
    } else {
        set buffer_name hold_tap_[dict size $taps]
        set buffer [make_cell $buffer_name BUFx2_ASAP7_75t_R $reason]
        attach $buffer A $net
        set output [make_net ${buffer_name}_output "output of $buffer_name"]
        [$buffer findITerm Y] connect $output
    }
    dict set taps $name $output
    puts [format "eco: %s read through %s, %.1f ps of setup slack" $name $buffer_name $slack]
    return $output
}

# Cells and nets of the edit
# New cells take the RVT twin of their master.
proc rvt {master} {
    regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} master
    return $master
}

proc make_net {name reason} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    note_change net_added $name $reason
    lappend ::touched_nets $name
    return [odb::dbNet_create $block $name]
}

proc make_cell {name master reason} {
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL"} {
        error "eco: instance $name exists already"
    }
    set library_cell [[ord::get_db] findMaster [rvt $master]]
    if {$library_cell eq "NULL"} {
        error "eco: no cell $master in the libraries"
    }
    note_change cell_added $name $reason
    lappend ::new_cells $name
    return [odb::dbInst_create $block $library_cell $name]
}

# Connect and note a pin
proc attach {instance pin net} {
    set iterm [$instance findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} {
            return
        }
        $iterm disconnect
        note_change net_reconnected [$old getName] "loses [$instance getName]/$pin"
        lappend ::touched_nets [$old getName]
        dict set ::losing_nets [$old getName] 1
    }
    $iterm connect $net
    note_change net_reconnected [$net getName] "gains [$instance getName]/$pin"
    lappend ::touched_nets [$net getName]
}

# New gate and its output net
proc add_gate {name master inputs output_pin reason} {
    set gate [make_cell $name $master $reason]
    foreach {pin net} $inputs {
        attach $gate $pin [tapped $net]
    }
    # Name the net apart from its cell, since a netlist reader takes both into one namespace
    set output [make_net ${name}_output "output of $name"]
    [$gate findITerm $output_pin] connect $output
    return $output
}

# Copy a gate
proc copy_gate {gate name substitutions reason} {
    set inputs {}
    set output_pin ""
    foreach iterm [$gate getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set output_pin $pin
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $pin [expr {[dict exists $substitutions $pin] ? [dict get $substitutions $pin] : [$iterm getNet]}]
        }
    }
    return [add_gate $name [[$gate getMaster] getName] $inputs $output_pin $reason]
}

# Scan flop beside its twin
proc add_register {name twin clock_from} {
    global twins
    set flop [make_cell $name SDFHx1_ASAP7_75t_R "register beside [$twin getName]"]
    attach $flop CLK [pin_net $clock_from CLK]
    attach $flop SE [pin_net $twin SE]
    regsub {\$_[A-Z_]+$} $name {} signal
    if {[regsub {(\\\[[0-9]+\\\])$} $signal {_n\1} output_name] == 0} {
        set output_name ${signal}_n
    }
    [$flop findITerm QN] connect [make_net $output_name "output of $name"]
    dict set twins $name $twin
    return $flop
}

# Stitch after the twin
# The flop takes the net of the next scan input, so buffers after the twin stay where they are.
proc stitch {flop twin} {
    set next ""
    set nets [list [pin_net $twin QN]]
    for {set depth 0} {$depth < 8 && $next eq "" && [llength $nets]} {incr depth} {
        set buffered {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                if {$cell eq $flop || ![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next $cell
                } elseif {[string match BUF* [[$cell getMaster] getName]]} {
                    lappend buffered [pin_net $cell Y]
                }
            }
        }
        set nets $buffered
    }
    if {$next eq ""} {
        error "eco: no scan input after [$twin getName]"
    }
    attach $flop SI [pin_net $next SI]
    attach $next SI [pin_net $flop QN]
    puts "eco: scan [$twin getName] -> [$flop getName] -> [$next getName]"
}

# Placement in the fill
# New cells take sites where only fill cells stand, and no other cell moves.
proc is_fill {instance} {
    regexp {^(FILLER|DECAP)} [[$instance getMaster] getName]
}

proc index_rows {} {
    global row_at row_cells site_width
    set block [ord::get_db_block]
    set row_at [dict create]
    set row_cells [dict create]
    foreach row [$block getRows] {
        dict lappend row_at [lindex [$row getOrigin] 1] $row
        set site_width [[$row getSite] getWidth]
    }
    foreach instance [$block getInsts] {
        if {[[$instance getMaster] getType] eq "BLOCK" || ![$instance isPlaced]} {
            continue
        }
        set box [$instance getBBox]
        dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $instance]
    }
    foreach y [dict keys $row_cells] {
        dict set row_cells $y [lsort -integer -index 0 [dict get $row_cells $y]]
    }
}

# M2 wires over each row
# Other nets' wires stay where they are, so a new cell needs free M2 tracks over it for its pins.
proc index_wires {} {
    global row_wires
    set row_wires [dict create]
    set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M2"} {
                continue
            }
            set track [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set row_y [expr {$track / $row_height * $row_height}]
            dict lappend row_wires $row_y [list [$shape xMin] [$shape xMax] [expr {$track - $row_y}]]
        }
    }
}

# Blocked M2 tracks over a stretch
# A wire that ends within 150 nm of the stretch counts too, since the end-of-line rules keep that much room
# around the pins on M2.
proc blocked_tracks {row_y start end} {
    global row_wires
    set tracks {}
    if {[dict exists $row_wires $row_y]} {
        foreach wire [dict get $row_wires $row_y] {
            lassign $wire low high track
            if {$low < $end + 150 && $high > $start - 150 && $track > 20 && $track < 250} {
                lappend tracks $track
            }
        }
    }
    return [llength [lsort -unique $tracks]]
}

# Nearest free place
# Each blocked M2 track over the cell costs as much as 4 um of distance.
proc find_site {master x y} {
    global row_at row_cells site_width
    set width [$master getWidth]
    set best ""
    set best_cost 1e30
    set track_cost 4000
    foreach row_y [dict keys $row_at] {
        set dy [expr {abs($row_y - $y)}]
        if {$dy >= $best_cost || $dy > 15000} {
            continue
        }
        set cells [expr {[dict exists $row_cells $row_y] ? [dict get $row_cells $row_y] : {}}]
        foreach row [dict get $row_at $row_y] {
            set row_start [lindex [$row getOrigin] 0]
            set row_end [expr {$row_start + [$row getSiteCount] * $site_width}]
            set cursor $row_start
            foreach entry [concat $cells [list [list $row_end $row_end ""]]] {
                lassign $entry start end instance
                if {$end <= $row_start || $start > $row_end || ($instance ne "" && [is_fill $instance])} {
                    continue
                }
                set start [expr {min($start, $row_end)}]
                set first $cursor
                set last [expr {$start - $width}]
                set cursor [expr {max($cursor, $end)}]
                if {$last < $first || abs(($first + $last) / 2.0 - $x) - ($last - $first) / 2.0 > 15000} {
                    continue
                }

                # Try places around the point
                set nearest [expr {$row_start + round(($x - $width / 2.0 - $row_start) / double($site_width)) * $site_width}]
                set nearest [expr {max($first, min($last, $nearest))}]
                set step [expr {max($site_width, $width / 2 / $site_width * $site_width)}]
                set places [list $nearest $first $last]
                for {set k 1} {$k <= 12} {incr k} {
                    foreach place [list [expr {$nearest - $k * $step}] [expr {$nearest + $k * $step}]] {
                        if {$place >= $first && $place <= $last} {
                            lappend places $place
                        }
                    }
                }
                foreach place $places {
                    set distance [expr {abs($place + $width / 2.0 - $x) + $dy}]
                    if {$distance >= $best_cost} {
                        continue
                    }
                    set cost [expr {$distance + $track_cost * [blocked_tracks $row_y $place [expr {$place + $width}]]}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $place $row_y [$row getOrient]]
                    }
                }
            }
        }
    }
    if {$best eq ""} {
        error "eco: no free sites for [$master getName] within 15 um of ($x, $y)"
    }
    return $best
}

# Place a cell in the fill
proc place_near {instance x y} {
    global row_cells
    lassign [find_site [$instance getMaster] $x $y] place row_y orient
    set end [expr {$place + [[$instance getMaster] getWidth]}]
    set kept {}
    set blocked [blocked_tracks $row_y $place $end]
    foreach entry [dict get $row_cells $row_y] {
        lassign $entry start stop cell
        if {$start < $end && $stop > $place} {
            if {![is_fill $cell]} {
                error "eco: [$cell getName] stands where [$instance getName] was to go"
            }
            note_change cell_removed [$cell getName] "fill under [$instance getName]"
            odb::dbInst_destroy $cell
            continue
        }
        lappend kept $entry
    }
    $instance setOrient $orient
    $instance setLocation $place $row_y
    $instance setPlacementStatus PLACED
    lappend kept [list $place $end $instance]
    dict set row_cells $row_y [lsort -integer -index 0 $kept]
    return [format "(%.3f, %.3f), %d M2 tracks taken over it" [expr {$place / 1000.0}] [expr {$row_y / 1000.0}] $blocked]
}

# Centres of cells and points
proc cell_centre {cell} {
    set box [$cell getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_point {points what} {
    if {![llength $points]} {
        error "eco: $what has no placed neighbour"
    }
    list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
}

# Nearest pin of a net
proc nearest_pin {net x y} {
    set nearest ""
    set nearest_distance 1e30
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$cell isPlaced]} {
            continue
        }
        lassign [cell_centre $cell] cell_x cell_y
        set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest [list $cell_x $cell_y]
            set nearest_distance $distance
        }
    }
    return $nearest
}

# Net behind the taps
proc source_net {net} {
    while {![[driver $net] isPlaced] && [string match hold_tap_* [[driver $net] getName]]} {
        set net [pin_net [driver $net] A]
    }
    return $net
}

# Place among the neighbours
# Each input net counts with its pin nearest the place so far, since the new branch starts from that net's
# wires. The first round counts the inputs' drivers, and three more settle the place.
proc placed_neighbours_centre {instance} {
    set x ""
    set y ""
    for {set round 0} {$round < 4} {incr round} {
        set points {}
        foreach iterm [$instance getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                foreach other [$net getITerms] {
                    if {[$other getInst] ne $instance && [[$other getInst] isPlaced]} {
                        lappend points [cell_centre [$other getInst]]
                    }
                }
            } elseif {$x eq ""} {
                if {[[driver [source_net $net]] isPlaced]} {
                    lappend points [cell_centre [driver [source_net $net]]]
                }
            } elseif {[set point [nearest_pin [source_net $net] $x $y]] ne ""} {
                lappend points $point
            }
        }
        lassign [mean_point $points [$instance getName]] x y
    }
    return [list $x $y]
}

# Place for a tap
# A tap sits at the read net's pin nearest its loads, so that the read net gains no more than a stub.
proc tap_place {instance} {
    set loads {}
    foreach other [[pin_net $instance Y] getITerms] {
        if {[$other getInst] ne $instance && [[$other getInst] isPlaced]} {
            lappend loads [cell_centre [$other getInst]]
        }
    }
    lassign [mean_point $loads [$instance getName]] x y
    return [nearest_pin [source_net [pin_net $instance A]] $x $y]
}

# Refill and join the supplies
# Fill of every threshold is offered, as in the flow, since a gap's implant follows its neighbours.
proc refill {prefix} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    set fill_cells {}
    foreach flavour {R L SL} {
        foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
            lappend fill_cells ${name}_ASAP7_75t_$flavour
        }
    }
    filler_placement -prefix $prefix $fill_cells
    set added 0
    foreach instance [[ord::get_db_block] getInsts] {
        if {[string match ${prefix}* [$instance getName]]} {
            note_change cell_added [$instance getName] "fill of a gap left by the ECO"
            incr added
        }
    }
    global_connect
    return $added
}

# Nets to route
# A net that lost a pin loses its wires, which would reach a pin of another net now. A net that only gained
# pins keeps them, and the router adds the branches to the new pins.
proc release_nets {names file} {
    set block [ord::get_db_block]
    set routed {}
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL" && [dict exists $::losing_nets $name]} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend routed $name
    }
    set list [open $file w]
    puts $list [join $routed \n]
    close $list
    return [llength $routed]
}

# Start slack tables
proc write_start_slack {file} {
    global setup_margin hold_margin
    set table [open $file w]
    puts $table "delay\tendpoint\tslack_ps"
    foreach {delay margin} [list max $setup_margin min $hold_margin] {
        foreach end [endpoints_below $delay $margin] {
            puts $table "$delay\t[get_full_name [get_property $end endpoint]]\t[get_property $end slack]"
        }
    }
    close $table
}

proc read_start_slack {file} {
    global start_slack
    set start_slack [dict create max {} min {}]
    set table [open $file]
    gets $table
    while {[gets $table line] >= 0} {
        lassign [split $line \t] delay pin_name slack
        dict set start_slack $delay $pin_name $slack
    }
    close $table
}

# Floor of an endpoint
# An endpoint keeps the margin, or its slack before the ECO if that was less.
proc endpoint_floor {delay pin_name} {
    global setup_margin hold_margin start_slack
    set margin [expr {$delay eq "max" ? $setup_margin : $hold_margin}]
    if {[dict exists $start_slack $delay $pin_name]} {
        return [expr {min($margin, [dict get $start_slack $delay $pin_name] - 0.01)}]
    }
    return $margin
}

proc ends_failing {delay} {
    global setup_margin hold_margin
    set failing {}
    set seen [dict create]
    foreach end [endpoints_below $delay [expr {$delay eq "max" ? $setup_margin : $hold_margin}]] {
        set pin_name [get_full_name [get_property $end endpoint]]
        if {![dict exists $seen $pin_name] && [get_property $end slack] < [endpoint_floor $delay $pin_name]} {
            lappend failing $end
        }
        dict set seen $pin_name 1
    }
    return $failing
}

# Paths the ECO touches
# A path clocked from a changed clock net counts too.
proc path_touched {path} {
    global changes
    set registers {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        foreach net [get_nets -quiet -of_objects $pin] {
            if {[dict exists $changes [list net_added [get_full_name $net]]]
                    || [dict exists $changes [list net_reconnected [get_full_name $net]]]} {
                return 1
            }
        }
        if {![get_property $pin is_port]} {
            set instance [get_property $pin instance]
            if {[dict exists $changes [list cell_added [get_full_name $instance]]]} {
                return 1
            }
            lappend registers $instance
        }
    }
    foreach register [list [lindex $registers 0] [lindex $registers end]] {
        foreach clock_pin [get_pins -quiet -of_objects $register -filter "is_register_clock==1"] {
            foreach net [get_nets -quiet -of_objects $clock_pin] {
                if {[dict exists $changes [list net_reconnected [get_full_name $net]]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Port paths
proc port_path {path} {
    expr {[get_property [get_property $path startpoint] is_port] || [get_property [get_property $path endpoint] is_port]}
}

# Endpoints to repair
# A port path that the ECO does not touch moves only with the port budgets' origin, the register nearest the
# mean clock arrival, which each session picks anew from the registers it times (run 023). Such paths are
# reported and left to the one-corner checks, which time them as sign-off does.
proc ends_to_repair {delay {quiet 0}} {
    set ends {}
    foreach end [ends_failing $delay] {
        if {[port_path $end] && ![path_touched $end]} {
            if {!$quiet} {
                puts [format "eco: port path to %s at %.2f ps (%s), untouched, moved with the budget origin" \
                    [get_full_name [get_property $end endpoint]] [get_property $end slack] $delay]
            }
            continue
        }
        lappend ends $end
    }
    return $ends
}

# New cells on a path
proc new_cells_on {path} {
    global changes
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set name [get_full_name [get_property $pin instance]]
        if {[dict exists $changes [list cell_added $name]] && $name ni $cells} {
            lappend cells $name
        }
    }
    return $cells
}

# Where to delay a hold path
# The load pin nearest the end that is a new cell's input or sits on a new net, so that only the ECO's own
# logic changes.
proc delay_point {path} {
    global changes
    set points [lreverse [get_property $path points]]
    foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"
                || [get_property $pin is_clock]} {
            continue
        }
        set cell [get_full_name [get_property $pin instance]]
        set net [get_full_name [get_nets -of_objects $pin]]
        if {[dict exists $changes [list cell_added $cell]] || [dict exists $changes [list net_added $net]]} {
            return $pin
        }
    }
    return ""
}

# Edit state and margins
set ::touched_nets {}
set ::losing_nets [dict create]
set ::new_cells {}
set twins [dict create]
set setup_margin $::env(HOLD_ECO_SETUP_MARGIN)
set hold_margin $::env(HOLD_ECO_HOLD_MARGIN)

if {$stage eq "edit"} {
    set start_time [clock seconds]

    # Time the recovered database
    puts "eco: reading $::env(HOLD_ECO_DESIGN)"
    load_design $::env(HOLD_ECO_DESIGN) {SS FF} $work/recovered.spef
    report_scenes recovered
    write_start_slack $work/start_slack.tsv
    set block [ord::get_db_block]

    # Find the twins
    set control_cancel [expect_cell [find_instance {u_registers.control_cancel$_DFFE_PP_}] SDFH*]
    set snapshot_cancel [expect_cell [find_instance {u_registers.u_config.snapshot_cancel$_DFF_P_}] SDFH*]
    set config_cancel [expect_cell [find_instance {u_registers.u_config.config_cancel$_DFF_P_}] SDFH*]
    set accepted_cancel [expect_cell [find_instance {u_input.accepted_cancel$_DFF_P_}] SDFH*]
    set load_cancel [expect_cell [find_instance {u_batch.load_cancel$_DFF_P_}] SDFH*]
    set bank_cancel0 [expect_cell [find_instance {u_solve.bank_cancel\[0\]$_DFFE_PP_}] SDFH*]
    set bank_cancel1 [expect_cell [find_instance {u_solve.bank_cancel\[1\]$_DFFE_PP_}] SDFH*]
    set solve_cancel [expect_cell [find_instance {u_solve.solve_cancel$_DFFE_PP_}] SDFH*]
    set status_nonfinite [expect_cell [find_instance {u_solve.status_nonfinite$_DFF_P_}] SDFH*]
    set status_weight_sat [expect_cell [find_instance {u_solve.status_weight_sat$_DFF_P_}] SDFH*]
    set weight_valid [expect_cell [find_instance {u_solve.weight_valid$_DFF_P_}] SDFH*]
    set prdata0 [expect_cell [find_instance {u_registers.prdata\[0\]$_SDFF_PP0_}] SDFH*]
    set prdata1 [expect_cell [find_instance {u_registers.prdata\[1\]$_SDFF_PP0_}] SDFH*]

    # Read CANCEL's write logic
    # Its next value is (write_n | pwdata[0]) & (write | apb_reset | cancel), an OA33.
    set cancel_next [expect_cell [driver [pin_net $control_cancel D]] OA33x*]
    set write_n [pin_net $cancel_next A1]
    set write [pin_net $cancel_next B1]
    set apb_reset [pin_net $cancel_next B2]
    set cancel_value [pin_net $cancel_next B3]
    expect_same [pin_net $cancel_next A2] [pin_net $cancel_next A3] "CANCEL data pins"
    expect_same [pin_net [expect_cell [driver $write_n] INV*] A] $write "CONTROL write enable"
    expect_same [pin_net [expect_cell [driver $cancel_value] INV*] A] [pin_net $control_cancel QN] "CANCEL value"
    set apb_reset_n [quietest_copy [pin_net [expect_cell [driver $apb_reset] INV*] A]]
    expect_register $apb_reset_n {u_apb_reset.reset_out$_DFF_P_} 1 "APB reset"
    expect_same [pin_net $cancel_next A2] [port_buffer_net pwdata\[0\]] "pwdata\[0\] buffer"
    set pwdata1 [port_buffer_net pwdata\[1\]]

    # Read CANCEL's read logic
    # prdata[0] reads CANCEL through the term select & cancel_n, where select decodes paddr[3:2] as 01, and
    # prdata[1] is the NOR of its other words and of the read strobe's complement.
    set read_bit0 [expect_cell [driver [pin_net [expect_cell [driver [pin_net $prdata0 D]] INV*] A]] AO331x*]
    expect_same [pin_net $read_bit0 B3] [pin_net $control_cancel QN] "CONTROL read of CANCEL"
    set control_word [pin_net $read_bit0 B2]
    set word_decode [expect_cell [driver $control_word] NOR2x*]
    expect_same [pin_net $word_decode B] [port_buffer_net paddr\[3\]] "paddr\[3\] in the CONTROL decode"
    expect_same [pin_net [expect_cell [driver [pin_net $word_decode A]] INV*] A] [port_buffer_net paddr\[2\]] \
        "paddr\[2\] in the CONTROL decode"
    set paddr4_n [inverter_on [port_buffer_net paddr\[4\]]]
    set read_bit1 [expect_cell [driver [pin_net $prdata1 D]] NOR2x*]
    expect_same [pin_net $read_bit1 B] [pin_net $read_bit0 C] "read strobe of prdata"
    set other_words [pin_net $read_bit1 A]
    expect_cell [driver $other_words] OA331x*

    # Read PENDING's CANCEL
    # It is NAND(snapshot_cancel_n, core_reset_n), which sets it in reset, where HOLD clears.
    expect_same [pin_net $snapshot_cancel D] $cancel_value "snapshot of CANCEL"
    set config_next [expect_cell [driver [pin_net $config_cancel D]] NAND2x*]
    expect_same [pin_net $config_next A] [pin_net $snapshot_cancel QN] "PENDING's CANCEL"
    set registers_reset_n [quietest_copy [pin_net $config_next B]]
    expect_register $registers_reset_n registers_reset\$_DFF_P_ 1 "core reset of the register block"

    # Read accepted and batch CANCEL
    set accepted_next [expect_cell [driver [pin_net $accepted_cancel D]] INV*]
    expect_same [pin_net $accepted_next A] [pin_net $config_cancel QN] "accepted CANCEL"
    set load_next [expect_cell [driver [pin_net $load_cancel D]] INV*]
    expect_same [pin_net $load_next A] [pin_net $accepted_cancel QN] "batch CANCEL"

    # Read bank_cancel[0]
    # Its next value is the inverse of an OA33 whose A2 and A3 hold its own output and whose B3 holds
    # load_cancel's. The select and reset terms on A1, B1 and B2 are shared.
    set bank0_next [expect_cell [driver [pin_net $bank_cancel0 D]] INV*]
    set bank0_select [expect_cell [driver [pin_net $bank0_next A]] OA33x*]
    expect_same [pin_net $bank0_select A2] [pin_net $bank_cancel0 QN] "bank_cancel\[0\] kept"
    expect_same [pin_net $bank0_select A3] [pin_net $bank_cancel0 QN] "bank_cancel\[0\] kept"
    expect_same [pin_net $bank0_select B3] [pin_net $load_cancel QN] "bank_cancel\[0\] loaded"
    set bank0_reset [quietest_copy [pin_net $bank0_select B2]]

    # Read bank_cancel[1]
    # Its next value is an AO32 whose A2 holds load_cancel and whose B1 holds its own value, each through an
    # inverter.
    set bank1_next [expect_cell [driver [pin_net $bank_cancel1 D]] AO32x*]
    set bank1_load [expect_cell [driver [pin_net $bank1_next A2]] INV*]
    expect_same [pin_net $bank1_load A] [pin_net $load_cancel QN] "bank_cancel\[1\] loaded"
    set bank1_keep [expect_cell [driver [pin_net $bank1_next B1]] INV*]
    expect_same [pin_net $bank1_keep A] [pin_net $bank_cancel1 QN] "bank_cancel\[1\] kept"

    # Read solve_cancel
    # Its next value is an AO32 of the selected bank (A2), its own value (B1), and start and keep (A1, B2) from
    # an OA21 and an inverter. Those two lie on the core reset's slowest paths, so solve_hold takes copies.
    set solve_next [expect_cell [driver [pin_net $solve_cancel D]] AO32x*]
    set solve_select [expect_cell [driver [pin_net $solve_next A2]] OAI21x*]
    expect_same [pin_net $solve_select A1] [pin_net $bank_cancel0 QN] "bank 0 into solve_cancel"
    set solve_bank [expect_cell [driver [pin_net $solve_select B]] AO21x*]
    expect_same [pin_net $solve_bank A1] [pin_net $bank_cancel0 QN] "bank 0 into solve_cancel"
    expect_same [pin_net $solve_bank B] [pin_net $bank_cancel1 QN] "bank 1 into solve_cancel"
    set solve_keep [expect_cell [driver [pin_net $solve_next B1]] INV*]
    expect_same [pin_net $solve_keep A] [pin_net $solve_cancel QN] "solve_cancel kept"
    set sequencer_keep [expect_cell [driver [pin_net $solve_next B2]] OA21x*]
    set sequencer_start [expect_cell [driver [pin_net $solve_next A1]] INV*]
    expect_same [pin_net $sequencer_start A] [pin_net $solve_next B2] "solve start"
    expect_register [pin_net $sequencer_keep B] solve_reset\$_DFF_P_ 1 "core reset of the solve start"
    expect_register [pin_net $solve_next A3] solve_reset\$_DFF_P_ 1 "core reset of solve_cancel"
    set keep_reset_n [quietest_copy [pin_net $sequencer_keep B]]
    set solve_reset_n [quietest_copy [pin_net $solve_next A3]]
    set select_pointer [quietest_copy [pin_net $solve_select A2]]
    set bank_pointer [quietest_copy [pin_net $solve_bank A2]]

    # Find zero_weights and reset
    # weight_sat's AO32 reads core_reset | zero_weights on B1 and B2, the inverse of an AND4, and weight_valid's
    # next value is NOR(core_reset, out_fire_n).
    set weight_sat_next [expect_cell [driver [pin_net $status_weight_sat D]] BUF*]
    set weight_sat_or [expect_cell [driver [pin_net [expect_cell [driver [pin_net $weight_sat_next A]] INV*] A]] AO32x*]
    set zero_or_reset [pin_net $weight_sat_or B1]
    expect_same [pin_net $weight_sat_or B2] $zero_or_reset "weight_sat zero term"
    set zero_and [expect_cell [driver [pin_net [expect_cell [driver $zero_or_reset] INV*] A]] AND4x*]
    expect_same [pin_net $zero_and B] [pin_net $solve_keep Y] "solve_cancel in zero_weights"
    expect_same [pin_net $zero_and C] [pin_net [find_instance {u_solve.nonfinite$_DFFE_PP_}] QN] "nonfinite in zero_weights"
    expect_same [pin_net $zero_and D] [pin_net [find_instance {u_solve.pivot_failed$_DFFE_PP_}] QN] \
        "pivot_failed in zero_weights"
    expect_register [pin_net $zero_and A] solve_reset\$_DFF_P_ 1 "core reset in zero_weights"
    set weight_valid_or [expect_cell [driver [pin_net [expect_cell [driver [pin_net $weight_valid D]] BUF*] A]] NOR2x*]
    expect_register [pin_net $weight_valid_or A] solve_reset\$_DFF_P_ 0 "core reset of weight_valid"
    set solve_reset [quietest_copy [pin_net $weight_valid_or A]]
    expect_cell [driver [pin_net $weight_valid_or B]] OR4x*
    expect_cell [driver [pin_net $status_nonfinite D]] AND3x*
    # Note slack before the edit
    foreach gate [list $cancel_next $read_bit1 $config_next $accepted_next $load_next $bank0_select $bank0_next \
            $bank1_next $bank1_load $bank1_keep $solve_next $solve_select $solve_bank $solve_keep $sequencer_keep \
            $sequencer_start] {
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} {
                net_slack [$iterm getNet]
            }
        }
    }
    foreach net [list $pwdata1 $control_word $paddr4_n $zero_or_reset [pin_net $solve_cancel QN] \
            [pin_net $weight_valid D] [pin_net $status_nonfinite D] [pin_net $status_weight_sat D]] {
        net_slack $net
    }
    foreach {what net} [list "APB reset" $apb_reset_n "register block reset" $registers_reset_n \
            "bank reset" $bank0_reset "sequencer reset" $keep_reset_n "solve reset" $solve_reset_n \
            "select pointer" $select_pointer "bank pointer" $bank_pointer "adapted reset" $solve_reset] {
        puts [format "eco: %s from %s, %.1f ps of setup slack" $what [$net getName] [net_slack $net]]
    }

    # Add control_hold
    set control_hold [add_register {u_registers.control_hold$_DFFE_PP_} $control_cancel $control_cancel]
    set hold_value [add_gate hold_control_value INVx1_ASAP7_75t_R [list A [pin_net $control_hold QN]] Y \
        "control_hold from its flop's inverted output"]
    attach $control_hold D [add_gate hold_control_next AO32x1_ASAP7_75t_R \
        [list A1 $write_n A2 $apb_reset_n A3 $hold_value B1 $write B2 $pwdata1] Y \
        "control_hold takes pwdata\[1\] on a CONTROL write and clears in the APB reset"]

    # Read HOLD in CONTROL
    # The new term gates prdata[1]'s other words off on a CONTROL read with HOLD at 1.
    set read_select_n [add_gate hold_read_select_n NAND3x1_ASAP7_75t_R \
        [list A $control_word B $paddr4_n C $hold_value] Y "CONTROL read with HOLD at 1"]
    attach $read_bit1 A [add_gate hold_read_data AND2x2_ASAP7_75t_R [list A $other_words B $read_select_n] Y \
        "prdata\[1\] reads HOLD from CONTROL"]

    # Add snapshot_hold
    set snapshot_hold [add_register {u_registers.u_config.snapshot_hold$_DFF_P_} $snapshot_cancel $snapshot_cancel]
    attach $snapshot_hold D $hold_value

    # Add config_hold
    set config_hold [add_register {u_registers.u_config.config_hold$_DFF_P_} $config_cancel $config_cancel]
    set snapshot_value [add_gate hold_snapshot_value INVx1_ASAP7_75t_R [list A [pin_net $snapshot_hold QN]] Y \
        "snapshot_hold from its flop's inverted output"]
    attach $config_hold D [add_gate hold_config_next AND2x2_ASAP7_75t_R \
        [list A $snapshot_value B $registers_reset_n] Y "config_hold takes snapshot_hold and clears in the core reset"]

    # Add accepted_hold and load_hold
    set accepted_hold [add_register {u_input.accepted_hold$_DFF_P_} $accepted_cancel $accepted_cancel]
    attach $accepted_hold D [copy_gate $accepted_next hold_accepted_next [dict create A [pin_net $config_hold QN]] \
        "accepted_hold takes config_hold"]
    set load_hold [add_register {u_batch.load_hold$_DFF_P_} $load_cancel $load_cancel]
    attach $load_hold D [copy_gate $load_next hold_load_next [dict create A [pin_net $accepted_hold QN]] \
        "load_hold takes accepted_hold"]

    # Add the bank_hold pair
    set bank_hold0 [add_register {u_solve.bank_hold\[0\]$_DFFE_PP_} $bank_cancel0 $bank_cancel0]
    set bank0_hold_select [copy_gate $bank0_select hold_bank0_select [dict create A2 [pin_net $bank_hold0 QN] \
        A3 [pin_net $bank_hold0 QN] B2 $bank0_reset B3 [pin_net $load_hold QN]] "bank_hold\[0\] loads load_hold or keeps"]
    attach $bank_hold0 D [copy_gate $bank0_next hold_bank0_next [dict create A $bank0_hold_select] \
        "bank_hold\[0\] next value"]
    set bank_hold1 [add_register {u_solve.bank_hold\[1\]$_DFFE_PP_} $bank_cancel1 $bank_cancel1]
    set bank1_hold_load [copy_gate $bank1_load hold_bank1_load [dict create A [pin_net $load_hold QN]] \
        "load_hold for bank_hold\[1\]"]
    set bank1_hold_value [copy_gate $bank1_keep hold_bank1_value [dict create A [pin_net $bank_hold1 QN]] \
        "bank_hold\[1\] from its flop's inverted output"]
    attach $bank_hold1 D [copy_gate $bank1_next hold_bank1_next [dict create A2 $bank1_hold_load \
        B1 $bank1_hold_value] "bank_hold\[1\] loads load_hold or keeps"]

    # Add solve_hold, as solve_cancel
    set solve_hold [add_register {u_solve.solve_hold$_DFFE_PP_} $solve_cancel $solve_cancel]
    set hold_keep [copy_gate $sequencer_keep hold_solve_keep [dict create B $keep_reset_n] \
        "solve_hold keeps outside a solve start"]
    set hold_start [copy_gate $sequencer_start hold_solve_start [dict create A $hold_keep] \
        "solve_hold loads at a solve start"]
    set solve_hold_bank [copy_gate $solve_bank hold_solve_bank [dict create A1 [pin_net $bank_hold0 QN] \
        A2 $bank_pointer B [pin_net $bank_hold1 QN]] "bank_hold of the solved bank"]
    set solve_hold_select [copy_gate $solve_select hold_solve_select [dict create A1 [pin_net $bank_hold0 QN] \
        A2 $select_pointer B $solve_hold_bank] "bank_hold of the solved bank"]
    set solve_hold_value [copy_gate $solve_keep hold_solve_value [dict create A [pin_net $solve_hold QN]] \
        "solve_hold from its flop's inverted output"]
    attach $solve_hold D [copy_gate $solve_next hold_solve_next [dict create A1 $hold_start A2 $solve_hold_select \
        A3 $solve_reset_n B1 $solve_hold_value B2 $hold_keep] "solve_hold loads at a solve start or keeps"]

    # Add adapted and held
    # held_n is the OR of the three flops' inverted outputs. adapted takes ~zero_weights unless held and clears
    # in reset: OAI21(core_reset, held_n, core_reset | zero_weights).
    set adapted [add_register {u_solve.adapted$_DFFE_PP_} $status_nonfinite $status_nonfinite]
    set held_n [add_gate hold_held_n OR3x1_ASAP7_75t_R [list A [pin_net $solve_hold QN] B [pin_net $solve_cancel QN] \
        C [pin_net $adapted QN]] Y "held = solve_hold & solve_cancel & adapted, complemented"]
    attach $adapted D [add_gate hold_adapted_next OAI21x1_ASAP7_75t_R [list A1 $solve_reset A2 $held_n \
        B $zero_or_reset] Y "adapted keeps in a held batch, else takes ~zero_weights, and clears in reset"]

    # Gate the weight outputs
    foreach {flop name} [list $weight_valid hold_weight_valid_next $status_nonfinite hold_nonfinite_next \
            $status_weight_sat hold_weight_sat_next] {
        attach $flop D [add_gate $name AND2x2_ASAP7_75t_R [list A [pin_net $flop D] B $held_n] Y \
            "[$flop getName] is not set by a held batch"]
    }

    # Stitch the scan chains
    foreach name [dict keys $twins] {
        stitch [find_instance $name] [dict get $twins $name]
    }

    # Place flops, gates and taps
    index_rows
    index_wires
    foreach name [dict keys $twins] {
        set box [[dict get $twins $name] getBBox]
        set place [place_near [find_instance $name] [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
        puts "eco: placed $name at $place"
    }
    foreach name $::new_cells {
        set instance [find_instance $name]
        if {![$instance isPlaced] && ![string match hold_tap_* $name]} {
            set place [place_near $instance {*}[placed_neighbours_centre $instance]]
            puts "eco: placed $name ([[$instance getMaster] getName]) at $place"
        }
    }
    foreach name [lreverse [lsearch -all -inline $::new_cells hold_tap_*]] {
        set place [place_near [find_instance $name] {*}[tap_place [find_instance $name]]]
        puts "eco: placed $name at $place"
    }
    puts "eco: [refill HOLD_FILL_EDIT_] fill cells put in the gaps"
    check_placement -verbose

    # Write the edit
    puts "eco: [release_nets $::touched_nets $work/route_nets_1.txt] nets to route"
    write_changes $work/changes_1.tsv
    write_db $work/edit.odb
    write_def $work/edit.def
    puts "eco: [llength $::new_cells] cells added, edit written in [expr {[clock seconds] - $start_time}] s"
    exit 0
}

if {$stage eq "repair"} {
    set start_time [clock seconds]
    puts "eco: reading $::env(HOLD_ECO_DESIGN), round $round"
    load_design $::env(HOLD_ECO_DESIGN) {SS FF} $work/routed_$round.spef
    report_scenes routed
    read_start_slack $work/start_slack.tsv

    # Repair setup by threshold
    set swapped 0
    foreach end [ends_to_repair max] {
        set pin_name [get_full_name [get_property $end endpoint]]
        foreach flavour {L SL} {
            set path [lindex [find_timing_paths -path_delay max -to $pin_name] 0]
            if {[get_property $path slack] >= [endpoint_floor max $pin_name]} {
                break
            }
            foreach name [new_cells_on $path] {
                set instance [get_cells $name]
                set master [get_property $instance ref_name]
                if {[regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_$flavour faster] && $faster ne $master} {
                    replace_cell $instance $faster
                    puts "eco: setup at $pin_name, $name from $master to $faster"
                    incr swapped
                }
            }
        }
    }

    # Repair hold with delays
    # Each endpoint is taken 1 ps past its floor, since a delay cell's wires are timed only once routed.
    set delay_cell BUFx2_ASAP7_75t_R
    set delays {}
    foreach end [ends_to_repair min] {
        set pin_name [get_full_name [get_property $end endpoint]]
        for {set count 0} {$count < 8} {incr count} {
            set path [lindex [find_timing_paths -path_delay min -to $pin_name] 0]
            set slack [get_property $path slack]
            if {$slack >= [endpoint_floor min $pin_name] + 1.0} {
                break
            }
            set pin [delay_point $path]
            if {$pin eq ""} {
                puts "eco: FAIL, hold at $pin_name ([format %.2f $slack] ps) has no pin of the ECO's own to delay"
                exit 1
            }
            set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name hold_delay \
                -net_name hold_delay_net]
            set buffer_name [get_full_name $buffer]
            set output [get_full_name [get_nets -of_objects [get_pins $buffer_name/Y]]]
            set input [get_full_name [get_nets -of_objects [get_pins $buffer_name/A]]]
            note_change cell_added $buffer_name "hold delay before [get_full_name $pin]"
            note_change net_added $output "output of $buffer_name"
            note_change net_reconnected $input "drives $buffer_name"
            lappend ::touched_nets $output $input
            dict set ::losing_nets $input 1
            lappend delays $buffer_name
            puts [format "eco: hold at %s, %.2f ps, %s before %s" $pin_name $slack $buffer_name [get_full_name $pin]]
        }
    }

    # Check the repaired endpoints
    set left [concat [ends_to_repair max 1] [ends_to_repair min 1]]
    foreach end $left {
        puts [format "eco: endpoint %s at %.2f ps" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    if {[llength $left] && !$swapped && ![llength $delays]} {
        puts "eco: FAIL, [llength $left] endpoints below their floor and nothing left to change"
        exit 1
    }
    if {!$swapped && ![llength $delays]} {
        puts "eco: timing holds at every endpoint that the ECO touches, round $round"
        write_changes $work/changes.tsv
        write_db $work/routed.odb
        exit 0
    }

    # Place delays for another round
    index_rows
    index_wires
    foreach name $delays {
        set instance [find_instance $name]
        puts "eco: placed $name at [place_near $instance {*}[placed_neighbours_centre $instance]]"
    }
    if {[llength $delays]} {
        puts "eco: [refill HOLD_FILL_R${round}_] fill cells put in the gaps"
        check_placement -verbose
    }
    set next [expr {$round + 1}]
    puts "eco: [release_nets $::touched_nets $work/route_nets_$next.txt] nets to route"
    write_changes $work/changes_$next.tsv
    write_def $work/repair_$round.def
    puts "eco: $swapped cells swapped, [llength $delays] delay cells added in [expr {[clock seconds] - $start_time}] s"
    exit 0
}

# One-corner check
if {$stage eq "check"} {
    set corner $::env(HOLD_ECO_CORNER)
    set label $::env(HOLD_ECO_LABEL)
    puts "eco: checking $::env(HOLD_ECO_DESIGN) at $corner"
    load_design $::env(HOLD_ECO_DESIGN) $corner $work/${label}_$corner.spef
    set failures [report_scenes $label]

    # Report the budget origins
    foreach entry $modes {
        set mode [lindex [split $entry =] 0]
        set_mode $mode
        foreach clock {clk pclk} {
            set reference [lindex [at_mean_arrival $clock] end]
            puts [format "eco: %s %s_%s mean %s arrival %.2f ps, budget origin %s" $label $mode $corner $clock \
                [mean_clock_arrival $clock ${mode}_$corner] [get_full_name $reference]]
        }
    }
    report_checks -path_delay max -format end -group_path_count 3
    report_checks -path_delay min -format end -group_path_count 3

    # Hold endpoints to their floors
    if {$label eq "recovered"} {
        write_start_slack $work/start_slack_$corner.tsv
    } else {
        read_start_slack $work/start_slack_$corner.tsv
        foreach delay {max min} {
            foreach end [ends_to_repair $delay] {
                puts [format "eco: FAIL, %s at %.2f ps (%s), below its floor of %.2f ps" \
                    [get_full_name [get_property $end endpoint]] [get_property $end slack] $delay \
                    [endpoint_floor $delay [get_full_name [get_property $end endpoint]]]]
                incr failures
            }
        }

        # Check rules and antennas
        # The rules are checked over the new cells and 5 um around them, and the antennas over every net.
        set xs {}
        set ys {}
        foreach key [dict keys $changes] {
            lassign $key kind name
            if {$kind eq "cell_added"} {
                set box [[find_instance $name] getBBox]
                lappend xs [$box xMin] [$box xMax]
                lappend ys [$box yMin] [$box yMax]
            }
        }
        drt::check_drc -output_file $work/drc_$corner.rpt -box [list [expr {[tcl::mathfunc::min {*}$xs] - 5000}] \
            [expr {[tcl::mathfunc::min {*}$ys] - 5000}] [expr {[tcl::mathfunc::max {*}$xs] + 5000}] \
            [expr {[tcl::mathfunc::max {*}$ys] + 5000}]]
        set report [open $work/drc_$corner.rpt]
        set markers [regexp -all {violation type} [read $report]]
        close $report
        set antennas [check_antennas]
        puts "eco: $markers rule violations around the new cells, $antennas antenna violations"
        incr failures [expr {$markers + $antennas}]
    }
    if {$failures} {
        puts "eco: FAIL, $failures failures at $corner"
        exit 1
    }
    puts "eco: PASS at $corner"
    exit 0
}

puts "eco: FAIL, no stage $stage"
exit 1
