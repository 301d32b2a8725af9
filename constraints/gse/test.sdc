# scan chains, on clk except the last, which holds the ring_clk registers
set chains [llength [get_ports scan_in*]]
set ring_chain [expr {$chains - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set_input_delay {*}$ring_outside -max $scan_budget [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring_outside -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring_outside -max $scan_budget [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring_outside -min 0 [get_ports "scan_out\[$ring_chain\]"]

# memory test status
set_output_delay {*}$core_outside -max 400 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_outside -min 0 [get_ports {mbist_done mbist_fail}]
