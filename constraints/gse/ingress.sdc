# The fabric's return path crosses half the die, so 580 ps of the cycle lie
# outside on every ingress pin.
set ingress_budget 580

set ingress_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tdest* s_axis_tuser*}]
set_input_delay {*}$core_outside -max $ingress_budget $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs

set_output_delay {*}$core_outside -max $ingress_budget [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]
