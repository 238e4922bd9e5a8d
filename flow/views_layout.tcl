# Abstract and netlists of a routed database

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
puts "views: [$block getName] from [file tail $::env(VIEWS_DB)]"

# Write the abstract
write_abstract_lef $::env(VIEWS_LEF)
puts "views: abstract [file tail $::env(VIEWS_LEF)], [llength [$block getBTerms]] pins"

# Find the cells with no logic
# Taps, fill and decaps have no function in the libraries, so the logical netlist leaves them out. The netlist
# with supplies keeps every cell, as LVS needs it.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {$type in {CORE_WELLTAP CORE_SPACER} || [string match "ENDCAP*" $type]
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}

# Write both netlists
write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)
puts "views: netlist [file tail $::env(VIEWS_NETLIST)], [llength $physical_only] physical-only cell types left out"
write_verilog -include_pwr_gnd $::env(VIEWS_PG_NETLIST)
puts "views: netlist with supplies [file tail $::env(VIEWS_PG_NETLIST)], every cell"
