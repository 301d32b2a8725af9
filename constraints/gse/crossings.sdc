# The resets are asynchronous to their clocks and enter two-stage
# synchronisers. One core period bounds the wire to the first stage, and no
# hold check applies.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clk and ring_clk are asynchronous. The paths between them are the four-phase
# handshakes' requests and acknowledges, into synchronisers, and the data that
# they hold stable. The data is captured at least two edges of the capturing
# clock after its request is first sampled, so one core period bounds each
# path and lets the data settle first.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
