# Scan ports

# Time each scan port at half the period of its chain's clock
# Chains never mix clocks, so each scan port is timed against the clock of the registers it reaches. A port that
# reaches no register, before the chains are stitched, is timed against clk.
proc scan_chain_clock {port apb_registers} {
    if {[get_property $port direction] eq "input"} {
        set registers [get_fanout -from $port -flat -endpoints_only -only_cells]
    } else {
        set registers [get_fanin -to $port -flat -startpoints_only -only_cells]
    }
    foreach register $registers {
        if {[dict exists $apb_registers [get_full_name $register]]} {
            return pclk
        }
    }
    return clk
}

set apb_registers [dict create]
foreach register [all_registers -clock pclk] {
    dict set apb_registers [get_full_name $register] 1
}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set clock [scan_chain_clock $port $apb_registers]
    set outside [expr {$clock eq "pclk" ? $apb_outside : $core_outside}]
    set half [expr {[get_property [get_clocks $clock] period] / 2}]
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$outside -max $half $port
        set_input_delay {*}$outside -min 0 $port
    } else {
        set_output_delay {*}$outside -max $half $port
        set_output_delay {*}$outside -min 0 $port
    }
}
