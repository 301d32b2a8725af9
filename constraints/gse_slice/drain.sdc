# grant and credits from the normalizer
set drain_inputs [get_ports {dr_grant dr_credit}]
set_input_delay {*}$outside -max $port_budget $drain_inputs
set_input_delay {*}$outside -min 0 $drain_inputs

# drain beats onto the row bus
set drain_outputs [get_ports {dr_req dr_valid dr_data* dr_user* dr_last}]
set_output_delay {*}$outside -max $port_budget $drain_outputs
set_output_delay {*}$outside -min 0 $drain_outputs
