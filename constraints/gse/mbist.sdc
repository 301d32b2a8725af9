set clk_period 888.9
set ring_period 10000
set constraints [file dirname [file normalize [info script]]]

source $constraints/clocks.sdc

# In memory test mode the collars drive every macro input, so only their paths
# into the macros are timed. Scan is held off.
set_case_analysis 1 [get_ports mbist_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/boundary.sdc
source $constraints/ingress.sdc
source $constraints/egress.sdc
source $constraints/ring.sdc
source $constraints/crossings.sdc

set scan_budget 250
source $constraints/test.sdc
