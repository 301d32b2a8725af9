# reset and configuration from the spine
set control_inputs [get_ports {rst_n cfg_min_weight* cfg_depth_bias*}]
set_input_delay {*}$outside -max $port_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# status
set_output_delay {*}$outside -max $port_budget [get_ports stat_bad]
set_output_delay {*}$outside -min 0 [get_ports stat_bad]
