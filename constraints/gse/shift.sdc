set clk_period 10000
set ring_period 10000
set constraints [file dirname [file normalize [info script]]]

source $constraints/clocks.sdc

# In scan shift every flop takes its scan input and every clock gate is open.
# The memory test stays off while the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports mbist_en]

source $constraints/boundary.sdc
source $constraints/ingress.sdc
source $constraints/egress.sdc
source $constraints/ring.sdc
source $constraints/crossings.sdc

set scan_budget 4500
source $constraints/test.sdc
