# memory test command
set bist_inputs [get_ports {bist_op* bist_addr* bist_data}]
set_input_delay {*}$outside -max $port_budget $bist_inputs
set_input_delay {*}$outside -min 0 $bist_inputs

# sticky fail bits
set_output_delay {*}$outside -max $port_budget [get_ports bist_fail*]
set_output_delay {*}$outside -min 0 [get_ports bist_fail*]
