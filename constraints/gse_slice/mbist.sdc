set clk_period 888.9
set constraints [file dirname [file normalize [info script]]]

source $constraints/clocks.sdc

# In memory test mode the collar drives every macro input, so only its paths
# into the macros are timed. Scan is held off.
set_case_analysis 1 [get_ports bist_mode]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/boundary.sdc
source $constraints/ingress.sdc
source $constraints/drain.sdc
source $constraints/control.sdc
source $constraints/bist.sdc

set scan_budget $port_budget
source $constraints/test.sdc
