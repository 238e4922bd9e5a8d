# Clock tree

# The same file serves the hooks before and after clock tree synthesis, in one session. Before the tree,
# the SRAMs' clock pins are taken off their gate outputs, so that the tree builder does not give the
# macros a tree of their own that clocks them early. After it, they are hung back on the gate outputs,
# each SRAM's clock gate moves up the tree until the macro is clocked with its input registers, and the scan
# chains are restitched along the tree. Timing repair follows.

proc detach_macro_clocks {} {
    set ::macro_clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] == "CLOCK" || [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
                set net [$iterm getNet]
                if {$net != "NULL"} {
                    strengthen_macro_clock_gate $net
                    lappend ::macro_clock_pins $iterm $net
                    $iterm disconnect
                }
            }
        }
    }
    puts "cts: [expr {[llength $::macro_clock_pins] / 2}] macro clock pins taken off the tree"
}

# Size up the clock gate that drives a macro clock pin
# A macro clock pin loads 25 fF, on which the wrappers' ICGx1 gave a 460 ps slew and 190 ps of delay at SS,
# so the macros were clocked far behind their registers.
proc strengthen_macro_clock_gate {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && [regexp {^ICGx.*_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
            [$iterm getInst] swapMaster [[ord::get_db] findMaster "ICGx8DC_ASAP7_75t_$vt"]
        }
    }
}

proc attach_macro_clocks {} {
    foreach {iterm net} $::macro_clock_pins {
        $iterm connect $net
    }
    puts "cts: [expr {[llength $::macro_clock_pins] / 2}] macro clock pins hung on the register tree"
}

# Find the scan input that a net reaches, directly or through repair buffers and inverter pairs
proc next_scan_input {net} {
    set queue [list $net]
    set visited [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SI"} {
                return [$iterm getInst]
            }
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [$master getName]]} {
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output != "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return "NULL"
}

# Follow a chain from a net to its end
proc chain_flops_from {net} {
    set flops {}
    set seen [dict create]
    while {$net != "NULL"} {
        set inst [next_scan_input $net]
        if {$inst == "NULL" || [dict exists $seen [$inst getName]]} {
            break
        }
        dict set seen [$inst getName] 1
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    return $flops
}

# Order a group's flops by nearest neighbour from a start point
proc order_group {members x y} {
    set order {}
    while {[llength $members] > 0} {
        set best 0
        set best_distance 1e18
        set index 0
        foreach inst $members {
            lassign [$inst getLocation] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $members $best]
        lappend order $inst
        lassign [$inst getLocation] x y
        set members [lreplace $members $best $best]
    }
    return $order
}

# Put the groups clocked nearest the mean at the ends of a chain
# The first and last flops of a chain are port registers, whose arrival counts toward the port skew. Of the
# three groups at each end of the chain's order, the one nearest the mean arrival takes the end.
proc end_groups_near_mean {groups mean_arrival} {
    if {[llength $groups] < 4} {
        return $groups
    }
    set best 0
    for {set index 1} {$index < 3} {incr index} {
        if {abs([lindex $groups $index 3] - $mean_arrival) < abs([lindex $groups $best 3] - $mean_arrival)} {
            set best $index
        }
    }
    set groups [concat [list [lindex $groups $best]] [lreplace $groups $best $best]]
    set last [expr {[llength $groups] - 1}]
    set best $last
    for {set index [expr {$last - 2}]} {$index < $last} {incr index} {
        if {abs([lindex $groups $index 3] - $mean_arrival) < abs([lindex $groups $best 3] - $mean_arrival)} {
            set best $index
        }
    }
    return [concat [lreplace $groups $best $best] [list [lindex $groups $best]]]
}

# Restitch the scan chains along the clock tree
# Chains stitched by location before the tree hop between leaves and gated branches at almost every flop,
# and a neighbour clocked 30 ps later needs hold buffers on its scan input. Each chain now takes whole
# groups of flops that share a clock net, so it changes leaf only between groups. The chains keep their
# domains and scan ports, and their order from west to east.
proc restitch_scan_chains {} {
    set block [ord::get_db_block]
    set chain_count 0
    while {[$block findBTerm "scan_in\[$chain_count\]"] != "NULL"} {
        incr chain_count
    }

    # Find the clock of every register
    set clock_of [dict create]
    foreach clock [all_clocks] {
        foreach register [all_registers -clock $clock -edge_triggered] {
            dict set clock_of [get_full_name $register] [get_name $clock]
        }
    }

    # Read the chains as stitched, with their heads, tails and mean x
    set chains_of_clock [dict create]
    set chained 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set loads [$head getITerms]
        if {[llength $loads] == 1 && [string match "input*" [[[lindex $loads 0] getInst] getName]]} {
            set head [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
        set flops [chain_flops_from $head]
        set first [string map {\\ {}} [[lindex $flops 0] getName]]
        if {![dict exists $clock_of $first]} {
            utl::error FLW 108 "scan: chain $chain starts at $first, which no clock reaches"
        }
        set clock_name [dict get $clock_of $first]
        incr chained [llength $flops]
        set x_sum 0
        foreach inst $flops {
            incr x_sum [lindex [$inst getLocation] 0]
        }
        set tail_bterm [$block findBTerm "scan_out\[$chain\]"]
        set tail_driver "NULL"
        foreach iterm [[$tail_bterm getNet] getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set tail_driver [[$iterm getInst] findITerm A]
            }
        }
        dict lappend chains_of_clock $clock_name [list $chain [expr {$x_sum / max(1, [llength $flops])}] $head \
            $tail_bterm $tail_driver $flops]
    }

    set flop_count 0
    foreach inst [$block getInsts] {
        if {[string match "SDFH*" [[$inst getMaster] getName]]} {
            incr flop_count
        }
    }
    if {$chained != $flop_count} {
        utl::error FLW 109 "scan: the chains hold $chained of $flop_count scan flops"
    }

    set report [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
    set longest 0
    set total_groups 0
    dict for {clock_name chains} $chains_of_clock {
        set chains [lsort -integer -index 1 $chains]

        # Group the domain's flops by the clock net at their clock pins
        set groups [dict create]
        set flop_count 0
        foreach entry $chains {
            foreach inst [lindex $entry 5] {
                dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
                incr flop_count
            }
        }
        set placed_groups {}
        dict for {net members} $groups {
            set x_sum 0
            set y_sum 0
            foreach inst $members {
                lassign [$inst getLocation] x y
                incr x_sum $x
                incr y_sum $y
            }
            set arrival [get_property [get_pins [string map {\\ {}} [[lindex $members 0] getName]]/CLK] arrival_max_rise]
            lappend placed_groups [list $members [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}] \
                $arrival]
        }
        set placed_groups [lsort -integer -index 1 $placed_groups]

        # Find the domain's mean clock arrival, by groups, since a group's flops share their clock net
        set arrival_sum 0.0
        foreach group $placed_groups {
            set arrival_sum [expr {$arrival_sum + [llength [lindex $group 0]] * [lindex $group 3]}]
        }
        set mean_arrival [expr {$arrival_sum / $flop_count}]
        incr total_groups [llength $placed_groups]

        # Cut the groups, in x order, into one strip a chain of equal length
        # A group that straddles a cut is split between the two strips.
        set flat {}
        set group_index 0
        foreach group $placed_groups {
            foreach inst [lindex $group 0] {
                lappend flat [list $inst $group_index]
            }
            incr group_index
        }
        set strips {}
        set chain_total [llength $chains]
        for {set strip_index 0} {$strip_index < $chain_total} {incr strip_index} {
            set first [expr {$strip_index * $flop_count / $chain_total}]
            set last [expr {($strip_index + 1) * $flop_count / $chain_total - 1}]
            set parts [dict create]
            foreach entry [lrange $flat $first $last] {
                lassign $entry inst group_index
                dict lappend parts $group_index $inst
            }
            set strip {}
            dict for {group_index members} $parts {
                set group [lindex $placed_groups $group_index]
                lappend strip [list $members [lindex $group 1] [lindex $group 2] [lindex $group 3]]
            }
            lappend strips [lsort -integer -index 1 $strip]
        }

        # Free every scan input of the domain
        foreach entry $chains {
            foreach inst [lindex $entry 5] {
                [$inst findITerm SI] disconnect
            }
        }

        # Stitch each strip down its west half and up its east half, a group at a time
        foreach entry $chains strip $strips {
            lassign $entry chain mean_x head tail_bterm tail_driver
            set half [expr {[llength $strip] / 2}]
            set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
            set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
            set groups [end_groups_near_mean [concat $down $up] $mean_arrival]
            set order {}
            lassign [[lindex [lindex $groups 0] 0 0] getLocation] x y
            foreach group $groups {
                set members [order_group [lindex $group 0] $x $y]
                lassign [[lindex $members end] getLocation] x y
                set order [concat $order $members]
            }

            # Keep a synchronizer's first stage off the end of a chain
            for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
                if {![string match "*first_stage*" [[lindex $order $last] getName]]} {
                    break
                }
            }
            set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

            set previous $head
            set position 0
            foreach inst $order {
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
                if {$previous == "NULL"} {
                    set previous [odb::dbNet_create $block "scan_link${chain}_$position"]
                    [$inst findITerm QN] connect $previous
                }
                incr position
            }
            if {$tail_driver != "NULL"} {
                $tail_driver disconnect
                $tail_driver connect $previous
            } else {
                $tail_bterm disconnect
                $tail_bterm connect $previous
            }
            set longest [expr {max($longest, [llength $order])}]
            puts $report "chain $chain clock $clock_name flops [llength $order] groups [llength $strip]"
            foreach inst $order {
                puts $report "  [string map {\\ {}} [$inst getName]]"
            }
        }
    }
    close $report

    # Remove the buffers that only served the old order
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output != "NULL" && ([llength [$output getBTerms]] > 0 || [llength [$output getITerms]] > 1)} {
                continue
            }
            if {$output != "NULL" && [$output getSigType] == "CLOCK"} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$output != "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set found 1
        }
    }
    foreach net [$block getNets] {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
            odb::dbNet_destroy $net
        }
    }
    puts "scan: chains restitched along the clock tree in $total_groups clock groups, longest $longest flops, $removed buffers removed"
}

# Split a macro's pins into the inputs and outputs of one of its clocks
proc macro_clock_pins_of {clock_pin} {
    set inst [$clock_pin getInst]
    set clock_name [[$clock_pin getMTerm] getName]
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm getNet] == "NULL" || $name == $clock_name || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {$clock_name != "clk" && [string index $name 0] != [string index $clock_name 0]} {
            continue
        }
        set pin [get_pins [string map {\\ {}} [$inst getName]]/$name]
        if {[$iterm isOutputSignal]} {
            lappend outputs $pin
        } else {
            lappend inputs $pin
        }
    }
    return [list $inputs $outputs]
}

# Worst slack of a kind over a list of pins
proc worst_pin_slack {pins kind} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin $kind]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Clock nets from a leaf up through the tree's buffers
proc tree_ancestors {net levels} {
    set nets [list $net]
    for {set level 0} {$level < $levels} {incr level} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver == "NULL" || ![string match "BUF*" [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
        lappend nets $net
    }
    return $nets
}

# Location of the cell or port that drives a net
proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    set bterm [lindex [$net getBTerms] 0]
    return [lrange [[$bterm getBBox] ll] 0 1]
}

# Clock each SRAM with its input registers
# Hung on a leaf of the register tree, a macro clock pin comes one clock gate after the registers that drive
# its inputs, so at FF every input needed about 50 ps of hold buffers. Each gate is tried behind a buffer of
# its own on the nets one to six levels up. The buffer sits beside the net's driver, so that the long wire to
# the macro stays off the upper tree nets, whose registers would otherwise come late and spread the port
# registers about their mean arrival. The level with the best hold slack at the macro's inputs is kept, up to
# 20 ps, and setup slack at its inputs and outputs breaks ties.
proc align_macro_clocks {} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set gates {}
    set index 0
    foreach {iterm net} $::macro_clock_pins {
        set gate "NULL"
        foreach gate_iterm [$net getITerms] {
            if {[$gate_iterm isOutputSignal]} {
                set gate [$gate_iterm getInst]
            }
        }
        set gate_clock [$gate findITerm CLK]
        set leaf [$gate_clock getNet]
        set ancestors [tree_ancestors $leaf 6]
        set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
        set buffer_net [odb::dbNet_create $block "clknet_macro_$index"]
        $buffer_net setSigType CLOCK
        [$buffer findITerm Y] connect $buffer_net
        lassign [macro_clock_pins_of $iterm] inputs outputs
        lappend gates [list $index $iterm $gate_clock $leaf $ancestors $buffer $buffer_net $inputs $outputs]
        incr index
    }

    # Try every level for all gates at once, since each gate's slack depends only on its own clock
    set choices {}
    for {set level 0} {$level <= 6} {incr level} {
        foreach entry $gates {
            lassign $entry index iterm gate_clock leaf ancestors buffer buffer_net
            [$buffer findITerm A] disconnect
            $gate_clock disconnect
            if {$level >= [llength $ancestors]} {
                $gate_clock connect $leaf
            } elseif {$level == 0} {
                $gate_clock connect $leaf
            } else {
                set upper [lindex $ancestors $level]
                lassign [net_driver_location $upper] x y
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                [$buffer findITerm A] connect $upper
                $gate_clock connect $buffer_net
            }
        }
        estimate_parasitics -placement
        foreach entry $gates {
            lassign $entry index iterm gate_clock leaf ancestors buffer buffer_net inputs outputs
            if {$level > 0 && $level >= [llength $ancestors]} {
                continue
            }
            set hold [worst_pin_slack $inputs slack_min]
            set setup [expr {min([worst_pin_slack $inputs slack_max], [worst_pin_slack $outputs slack_max])}]
            set score [list [expr {min($hold, 20.0)}] $setup]
            puts [format "cts: macro clock %d level %d hold %.1f ps setup %.1f ps" $index $level \
                $hold $setup]
            if {![dict exists $choices $index] || [lindex $score 0] > [lindex [dict get $choices $index] 1 0] + 1.0
                || (abs([lindex $score 0] - [lindex [dict get $choices $index] 1 0]) <= 1.0
                    && [lindex $score 1] > [lindex [dict get $choices $index] 1 1])} {
                dict set choices $index [list $level $score]
            }
        }
    }

    # Keep each gate's best level, and remove the buffers that are not used
    foreach entry $gates {
        lassign $entry index iterm gate_clock leaf ancestors buffer buffer_net
        set level [lindex [dict get $choices $index] 0]
        [$buffer findITerm A] disconnect
        $gate_clock disconnect
        if {$level == 0} {
            $gate_clock connect $leaf
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $buffer_net
        } else {
            set upper [lindex $ancestors $level]
            lassign [net_driver_location $upper] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $upper
            $gate_clock connect $buffer_net
        }
        puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] clocked from level $level"
    }
    estimate_parasitics -placement
}

if {![info exists ::macro_clock_pins]} {

    # Time clock wires as M5
    # The platform's clock wire figure is nearly three times M5's resistance, and the tree is routed there.
    set_wire_rc -clock -layer M5
    detach_macro_clocks

} else {
    attach_macro_clocks

    # Read the constraints again with the tree built, so that clocks propagate and port budgets follow it
    set ::clock_tree_built 1
    read_sdc $::env(KODIAK_FLOW_SDC)
    set_wire_rc -clock -layer M5
    align_macro_clocks
    restitch_scan_chains
    estimate_parasitics -placement

    # Repair setup and hold against the built tree
    repair_timing_helper -setup
    repair_timing_helper -hold
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    report_worst_slack -max
    report_worst_slack -min
}
