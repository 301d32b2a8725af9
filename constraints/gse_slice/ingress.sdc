# beats from the spine
set ingress_inputs [get_ports {in_valid in_data* in_user* in_last}]
set_input_delay {*}$outside -max $port_budget $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs

# credits back to the spine
set_output_delay {*}$outside -max $port_budget [get_ports in_credit]
set_output_delay {*}$outside -min 0 [get_ports in_credit]
