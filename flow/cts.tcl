# Clock tree

# The same file serves the hooks before and after clock tree synthesis, in one session. Before the tree,
# the SRAMs' clock pins are taken off their gate outputs, so that the tree builder does not give the
# macros a tree of their own that clocks them early. After it, they are hung back on the gate outputs,
# which the register tree reaches like any other sink.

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
