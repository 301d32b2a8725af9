# register ring, 4.5 ns outside on ring_clk
set ring_budget 4500

set_input_delay {*}$ring_outside -max $ring_budget [get_ports ring_in*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in*]

set_output_delay {*}$ring_outside -max $ring_budget [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out*]
