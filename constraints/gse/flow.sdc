set clk_period 888.9
set ring_period 10000

# ORFS reads a copy of this file from its results folder, so the other files
# are found from SDC_FILE there.
set constraints [file dirname [file normalize [info script]]]
if {![file exists $constraints/clocks.sdc]} {
  set constraints [file dirname [file normalize $::env(SDC_FILE)]]
}

source $constraints/clocks.sdc
source $constraints/boundary.sdc
source $constraints/ingress.sdc
source $constraints/egress.sdc
source $constraints/ring.sdc
source $constraints/crossings.sdc

set scan_budget 250
source $constraints/test.sdc

# Sign-off holds test_mode and mbist_en by case analysis in every mode, and
# scan_en in func and mbist. Here all three are free with no outside delay,
# so that the flow builds their fanout and repairs the shift and collar paths
# at the core clock.
set_input_delay {*}$core_outside 0 [get_ports {test_mode scan_en mbist_en}]

# mbist_en is a strap, set before rst_n is released and held for the whole
# test (Interface, Where requests meet), and every sign-off mode fixes it by
# case analysis, so no path starts at it. Timed at the core clock it would
# ask for a 200 ps route from the south pins to every slice's bist_mode.
set_false_path -from [get_ports mbist_en]

# test_mode is a strap in the same way, fixed by case analysis in every
# sign-off mode. In each slice it now holds every macro disabled, and timed at
# the core clock it would ask for its 48 macro enables within 630 ps of the
# top's pin.
set_false_path -from [get_ports test_mode]

# scan_en reaches every scan flip-flop of the top (about 10,000). Sign-off
# times it in the shift mode at 10 ns, with 4.5 ns outside, and holds it at 0
# in func and mbist. At the core clock its setup would ask for a 1 ns tree
# that no mode needs, so only its hold is timed here and repaired by the
# flow; its net is buffered for slew and capacitance by design repair.
set_false_path -setup -from [get_ports scan_en]
