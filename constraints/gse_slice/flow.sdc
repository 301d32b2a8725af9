set clk_period 888.9

# ORFS reads a copy of this file from its results folder, so the other files
# are found from SDC_FILE there.
set constraints [file dirname [file normalize [info script]]]
if {![file exists $constraints/clocks.sdc]} {
  set constraints [file dirname [file normalize $::env(SDC_FILE)]]
}

source $constraints/clocks.sdc
source $constraints/boundary.sdc
source $constraints/ingress.sdc
source $constraints/drain.sdc
source $constraints/control.sdc
source $constraints/bist.sdc

set scan_budget $port_budget
source $constraints/test.sdc

# Sign-off holds test_mode and bist_mode by case analysis in every mode, and
# scan_en in func and mbist. Here all three are free with no outside delay,
# so that the flow builds their fanout and repairs the shift and collar paths
# at the core clock.
set_input_delay {*}$outside 0 [get_ports {test_mode scan_en bist_mode}]
