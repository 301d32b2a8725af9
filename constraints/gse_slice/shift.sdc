set clk_period 10000
set constraints [file dirname [file normalize [info script]]]

source $constraints/clocks.sdc

# In scan shift every flop takes its scan input and every clock gate is open.
# The memory test stays off while the chains shift.
set_case_analysis 1 [get_ports scan_en]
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
