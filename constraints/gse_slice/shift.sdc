set clk_period 10000
set constraints [file dirname [file normalize [info script]]]

source $constraints/clocks.sdc

# Scan mode: test_mode holds every clock gate open and the memory test stays
# off. scan_en is left free, so that this mode times both the shift paths
# and the capture paths at the shift clock, and scan_en itself from its port
# to the flip-flops' scan enables and the clock gates' test enables.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports bist_mode]

source $constraints/boundary.sdc
source $constraints/ingress.sdc
source $constraints/drain.sdc
source $constraints/control.sdc
source $constraints/bist.sdc

# The top's scan pins have 4.5 ns outside, and the wire from them to a slice
# takes up to another 0.5 ns.
set scan_budget 5000
source $constraints/test.sdc

# scan_en changes within the scan budget after a clock edge, and its hold
# counts from that edge.
set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
