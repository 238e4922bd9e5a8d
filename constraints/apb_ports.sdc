# APB ports

# Give every APB port half the shift period in scan shift
if {$timing_mode eq "shift"} {
    set apb_budget [expr {[get_property [get_clocks clk] period] / 2}]
} else {
    set apb_budget 5000
}

# Bus inputs and outputs
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
