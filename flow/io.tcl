# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set die_left [expr {[$die xMin] / $scale}]
set die_right [expr {[$die xMax] / $scale}]
set die_top [expr {[$die yMax] / $scale}]
set die_width [expr {$die_right - $die_left}]

# Find the longest span of a side edge that no macro touches
# Side pins are on M4, which the macros obstruct, so they stay clear of macros placed flush with that edge.
proc free_span {block edge_x} {
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set die_bottom [expr {[$die yMin] / $scale}]
    set die_top [expr {[$die yMax] / $scale}]
    set blocked {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {abs([$box xMin] / $scale - $edge_x) < 2.0 || abs([$box xMax] / $scale - $edge_x) < 2.0} {
            lappend blocked [list [expr {[$box yMin] / $scale - 2.0}] [expr {[$box yMax] / $scale + 2.0}]]
        }
    }
    set best {0 0}
    set start $die_bottom
    foreach span [lsort -real -index 0 $blocked] {
        lassign $span low high
        if {$low - $start > [lindex $best 1] - [lindex $best 0]} {
            set best [list $start $low]
        }
        set start [expr {max($start, $high)}]
    }
    if {$die_top - $start > [lindex $best 1] - [lindex $best 0]} {
        set best [list $start $die_top]
    }
    return [format "%.2f-%.2f" {*}$best]
}

# Input stream on the west edge
set west [free_span $block $die_left]
puts "pins: s_axis on left:$west"
set_io_pin_constraint -pin_names [get_ports s_axis_*] -region left:$west

# Output stream on the east edge
set east [free_span $block $die_right]
puts "pins: m_axis on right:$east"
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region right:$east

# Core clock and reset at the north centre
set centre [expr {$die_left + $die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list [expr {$centre - 0.48}] $die_top] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre + 0.48}] $die_top] -force_to_die_boundary

# APB on the north edge, west of the clock, so that the register block settles in the north west
set apb_end [format "%.2f" [expr {$die_left + 0.45 * $die_width}]]
set_io_pin_constraint -pin_names [get_ports {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr}] \
    -region top:[format "%.2f" $die_left]-$apb_end

# Scan on the north edge, east of the clock
set scan_start [format "%.2f" [expr {$die_left + 0.55 * $die_width}]]
set_io_pin_constraint -pin_names [get_ports {scan_en scan_in* scan_out*}] \
    -region top:$scan_start-[format "%.2f" $die_right]
