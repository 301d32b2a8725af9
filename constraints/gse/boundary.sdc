# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 30 [all_outputs]

# budgets count from the mean clock arrival at the registers
# Flat timing across the hierarchy names the reference register of the top's
# own run, because a flat mean would take in the slices' registers as well.
source /opt/signoff/sdc.tcl
if { [info exists ::budget_reference] } {
  set core_outside [list -clock clk -reference_pin [get_pins [dict get $::budget_reference clk]]]
  set ring_outside [list -clock ring_clk -reference_pin [get_pins [dict get $::budget_reference ring_clk]]]
} else {
  set core_outside [at_mean_arrival clk]
  set ring_outside [at_mean_arrival ring_clk]
}
