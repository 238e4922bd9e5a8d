# Layout flow constraints

# Clocks
create_clock -name clk -period 709 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built
# The flow reads this file again after clock tree synthesis, and create_clock has then made the clocks ideal again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Leave scan_en free
# With scan_en held at 1 the timer passes no edge through a clock gate, so shift paths behind the gates would get no
# hold repair. The sign-off modes hold scan_en by case analysis instead.

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM macros by 10%, because the kit gives them a typical view only
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram_256x128} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Input stream
set input_stream [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$core_outside -max 320 $input_stream
set_input_delay {*}$core_outside -min 0 $input_stream
set_output_delay {*}$core_outside -max 320 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Output stream
set output_stream [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_outside -max 285 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 285 $output_stream
set_output_delay {*}$core_outside -min 0 $output_stream

# APB
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan, half the period of the chain's own clock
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

# Time scan_en against each clock
# scan_en reaches clock gates and scan flops in both domains, so it is given a delay against each clock, and its
# arrival against one clock is never captured by the other. The first delay replaces every earlier one on the port,
# so that the stale pre-tree entries go when the file is read again after the tree.
set shift_half_period 5000
set_input_delay {*}$core_outside -max $shift_half_period [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -max $shift_half_period -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]

# Give scan_en 14 clk cycles for setup, with hold on the launch edge
# scan_en is held at 0 in functional operation and changes only while both clocks run at the 10 ns shift period,
# so no clk edge that captures it comes sooner than 10 ns after a change. 14 cycles of 709 ps (9,926 ps) stay
# under that period, and the delay of half the shift period above is the one that sign-off gives it in shift mode.
set_multicycle_path -setup 14 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold 13 -from [get_ports scan_en] -to [get_clocks clk]

# Asynchronous resets
# rst_n and presetn are asynchronous at the pins and reach only the first stage of their reset synchronizers. Each
# gets a zero input delay so that the timer starts a path there, and that path is bounded to one clk period with no
# hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set reset_ports [get_ports {rst_n presetn}]
set_max_delay 709 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Crossings between clk and pclk
# Every crossing is bounded to one clk period and has no hold check. The clocks are not declared asynchronous,
# because that would remove the bound.

# Bound the handshake bits into the first stage of their two-flop synchronizers
set first_stages [get_pins *first_stage*/D]
set_max_delay 709 -ignore_clock_latency -from [get_clocks pclk] -to $first_stages
set_false_path -hold -from [get_clocks pclk] -to $first_stages
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk] -to $first_stages
set_false_path -hold -from [get_clocks clk] -to $first_stages

# Bound the configuration snapshot into PENDING, since the snapshot stays unchanged while its request is up
set snapshot [get_cells *u_config*snapshot_*]
set_max_delay 709 -ignore_clock_latency -from $snapshot -to [get_clocks clk]
set_false_path -hold -from $snapshot -to [get_clocks clk]

# Bound the status message into the register block, since the message stays unchanged while its request is up
set message [get_cells *u_status*message_*]
set_max_delay 709 -ignore_clock_latency -from $message -to [get_clocks pclk]
set_false_path -hold -from $message -to [get_clocks pclk]
