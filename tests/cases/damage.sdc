
# damage for the flow sanity check: a name that matches nothing, and a clock
# cut off from every register, which leaves their endpoints unconstrained
set_input_delay 100 -clock clk [get_ports no_such_port]
set_disable_timing [get_ports clk]
