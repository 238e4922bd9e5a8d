# Stream ports

# Give every stream port half the shift period in scan shift
if {$timing_mode eq "shift"} {
    set input_stream_budget [expr {[get_property [get_clocks clk] period] / 2}]
    set output_stream_budget $input_stream_budget
} else {
    set input_stream_budget 320
    set output_stream_budget 285
}

# Input stream
set input_stream [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$core_outside -max $input_stream_budget $input_stream
set_input_delay {*}$core_outside -min 0 $input_stream
set_output_delay {*}$core_outside -max $input_stream_budget [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Output stream
set output_stream [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_outside -max $output_stream_budget [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max $output_stream_budget $output_stream
set_output_delay {*}$core_outside -min 0 $output_stream
