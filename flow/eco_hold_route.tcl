# Routing of the weight hold ECO's nets

set start_time [clock seconds]

# Read the edited layout in a scratch session
# The router moves routed neighbours and clock trunks to make way, and FIXED wires stall it. Here every net
# that keeps its wires becomes special, with its shapes as special wires that the router leaves alone, and
# only the listed nets are routed. Their wires are then spliced into the edited DEF (scripts/hold_splice.py).
foreach lef $::env(HOLD_ECO_LEFS) {
    read_lef $lef
}
read_def $::env(HOLD_ROUTE_DEF)
set block [ord::get_db_block]

# Read the nets to route
set list [open $::env(HOLD_ROUTE_NETS)]
set to_route [dict create]
foreach name [split [string trim [read $list]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "eco: FAIL, no net $name to route"
        exit 1
    }
    dict set to_route $name 1
}
close $list
puts "eco: [dict size $to_route] nets to route"

# Hold every other net with its shapes
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $to_route [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco: $held nets held with $boxes shapes"

# Route the listed nets on the platform's layers and adjustment
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
global_route -verbose
detailed_route -output_drc $::env(HOLD_ROUTE_DRC) -droute_end_iter 64 -verbose 1

# Stop on a marker the router leaves or a net it leaves without wires
set report [open $::env(HOLD_ROUTE_DRC)]
set markers [regexp -all {violation type} [read $report]]
close $report
set unrouted {}
foreach name [dict keys $to_route] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
if {$markers || [llength $unrouted]} {
    puts "eco: FAIL, $markers router markers, [llength $unrouted] nets unrouted [lrange $unrouted 0 9]"
    exit 1
}

write_def $::env(HOLD_ROUTE_OUTPUT)
puts "eco: routed [dict size $to_route] nets in [expr {[clock seconds] - $start_time}] s"
