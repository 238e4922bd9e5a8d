# Scan insertion

# The same file serves two hooks. After the floorplan every flop is swapped for its scan twin, and after
# the first global placement, when no plain flop is left, the chains are stitched by location.

set ::scan_max_length 500
set ::scan_block [ord::get_db_block]

proc scan_flops {} {
    set flops {}
    foreach inst [$::scan_block getInsts] {
        if {[string match "SDFH*" [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc scan_port_net {name} {
    set bterm [$::scan_block findBTerm $name]
    if {$bterm == "NULL"} {
        utl::error FLW 101 "scan: port $name is missing"
    }
    set net [$bterm getNet]
    if {$net == "NULL"} {
        set net [odb::dbNet_create $::scan_block [string map {[ _ ] {}} $name]]
        $bterm connect $net
    }
    return $net
}

proc scan_output_net {iterm label} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
        set net [odb::dbNet_create $::scan_block "scan_$label"]
        $iterm connect $net
    }
    return $net
}

# Swap every flop for its scan twin
proc scan_swap_flops {} {
    set db [ord::get_db]
    set enable_net [scan_port_net scan_en]
    set swapped 0
    foreach inst [$::scan_block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
            continue
        }
        set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]

        # Rebuild the instance, since the twin has two more pins
        set name [$inst getName]
        set connections {}
        foreach pin {D CLK QN} {
            lappend connections $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $::scan_block $twin $name]
        foreach {pin net} $connections {
            if {$net != "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }

    set left 0
    foreach inst [$::scan_block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            if {![string match "SDFH*" $master_name] && ![string match "ICG*" $master_name]} {
                puts "scan: [$inst getName] ($master_name) has no scan twin"
                incr left
            }
        }
    }
    puts "scan: $swapped flops swapped for scan flops, $left sequential cells left"
    if {$left > 0} {
        utl::error FLW 102 "scan: $left flops can not join a chain"
    }
}

# Order one domain's flops into chains
# Each chain takes a vertical strip of the die, runs south down one half and north up the other, so
# that both of its ends lie near the north edge, where the scan ports are.
proc scan_order {flops chain_count} {
    set by_x {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend by_x [list $inst $x $y]
    }
    set by_x [lsort -integer -index 1 $by_x]
    set total [llength $by_x]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set start [expr {$chain * $total / $chain_count}]
        set stop [expr {($chain + 1) * $total / $chain_count - 1}]
        set strip [lrange $by_x $start $stop]
        set half [expr {[llength $strip] / 2}]
        set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
        set order {}
        foreach entry [concat $down $up] {
            lappend order [lindex $entry 0]
        }

        # Keep a synchronizer's first stage off the end of a chain
        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            if {![string match "*first_stage*" [[lindex $order $last] getName]]} {
                break
            }
        }
        if {$last < 0} {
            utl::error FLW 105 "scan: chain $chain holds only synchronizer first stages"
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        lappend chains $order
    }
    return $chains
}

# Stitch the chains by location
proc scan_stitch_chains {} {
    set chain_count 0
    while {[$::scan_block findBTerm "scan_in\[$chain_count\]"] != "NULL"} {
        incr chain_count
    }

    # Sort the flops by clock
    set domains {}
    set claimed [dict create]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set members {}
        foreach register [all_registers -clock $clock -edge_triggered] {
            set inst [$::scan_block findInst [get_full_name $register]]
            if {$inst != "NULL" && [string match "SDFH*" [[$inst getMaster] getName]]
                && ![dict exists $claimed [$inst getName]]} {
                dict set claimed [$inst getName] $clock_name
                lappend members $inst
            }
        }
        if {[llength $members] > 0} {
            lappend domains $clock_name $members
        }
    }
    set flop_count [llength [scan_flops]]
    if {[dict size $claimed] != $flop_count} {
        utl::error FLW 103 "scan: [expr {$flop_count - [dict size $claimed]}] scan flops have no clock"
    }

    # Share the chains out by domain, at least one each and none over the limit
    set shares {}
    set spare $chain_count
    foreach {clock_name members} $domains {
        set needed [expr {([llength $members] + $::scan_max_length - 1) / $::scan_max_length}]
        dict set shares $clock_name $needed
        incr spare -$needed
    }
    if {$spare < 0} {
        utl::error FLW 104 "scan: [expr {$chain_count - $spare}] chains are needed, the design has $chain_count"
    }
    foreach {clock_name members} $domains {
        set extra [expr {round(double($spare) * [llength $members] / $flop_count)}]
        set extra [expr {min($extra, $spare)}]
        dict incr shares $clock_name $extra
        incr spare -$extra
    }
    dict incr shares [lindex $domains 0] $spare

    # Connect each chain from its scan input to its scan output
    set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
    set chain 0
    set longest 0
    foreach {clock_name members} $domains {
        foreach order [scan_order $members [dict get $shares $clock_name]] {
            set previous [scan_port_net "scan_in\[$chain\]"]
            set position 0
            foreach inst $order {
                [$inst findITerm SI] connect $previous
                set previous [scan_output_net [$inst findITerm QN] "chain${chain}_$position"]
                incr position
            }

            # Replace the constant on the scan output with the chain's last flop
            set bterm [$::scan_block findBTerm "scan_out\[$chain\]"]
            set constant [$bterm getNet]
            if {$constant != "NULL"} {
                $bterm disconnect
                scan_remove_constant $constant
            }
            $bterm connect $previous
            set longest [expr {max($longest, [llength $order])}]

            puts $report "chain $chain clock $clock_name flops [llength $order]"
            foreach inst $order {
                puts $report "  [string map {\\ {}} [$inst getName]]"
            }
            incr chain
        }
    }
    close $report
    puts "scan: $flop_count flops in $chain chains, longest $longest"

    # Time each scan port against the clock of its chain
    # The constraints find that clock through the chain, so they are read again now that the chains exist,
    # and written over the floorplan's copy, which every later placement step loads.
    read_sdc $::env(KODIAK_FLOW_SDC)
    orfs_write_sdc $::env(RESULTS_DIR)/2_floorplan.sdc
}

# Remove a tie cell left with no load
proc scan_remove_constant {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {![string match "TIE*" [[[$iterm getInst] getMaster] getName]]} {
            return
        }
    }
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}

set plain_flops 0
foreach inst [$::scan_block getInsts] {
    if {[string match "DFFHQN*" [[$inst getMaster] getName]]} {
        incr plain_flops
    }
}
if {$plain_flops > 0} {
    scan_swap_flops
} else {
    scan_stitch_chains
}
