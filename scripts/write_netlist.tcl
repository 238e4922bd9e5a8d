# Netlist of a layout database

read_db $::env(LAYOUT_DB)

# Leave out cells with no logic
# Taps, fill and decaps have no function in the libraries, so the checks that read this netlist would
# refuse them.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {[string match "CORE_WELLTAP" $type] || [string match "CORE_SPACER" $type]
            || [string match "ENDCAP*" $type] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_only $::env(LAYOUT_NETLIST)
puts "netlist: [file tail $::env(LAYOUT_NETLIST)] from [file tail $::env(LAYOUT_DB)], [llength $physical_only] physical-only cells left out"
