set clk_period 888.9
set constraints [file dirname [file normalize [info script]]]

source $constraints/clocks.sdc

# In functional mode scan and the memory test collar are held off, as the top
# ties them low during normal operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

source $constraints/boundary.sdc
source $constraints/ingress.sdc
source $constraints/drain.sdc
source $constraints/control.sdc
source $constraints/bist.sdc

set scan_budget $port_budget
source $constraints/test.sdc
