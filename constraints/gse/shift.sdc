set clk_period 10000
set ring_period 10000
set constraints [file dirname [file normalize [info script]]]

source $constraints/clocks.sdc

# Scan mode: test_mode holds every clock gate open and the memory test stays
# off. scan_en is left free, so that this mode times both the shift paths
# and the capture paths at the shift clock, and scan_en itself from its port
# to the flip-flops' scan enables and the clock gates' test enables.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports mbist_en]

source $constraints/boundary.sdc
source $constraints/ingress.sdc
source $constraints/egress.sdc
source $constraints/ring.sdc
source $constraints/crossings.sdc

set scan_budget 4500
source $constraints/test.sdc

# scan_en changes within the scan budget after an edge of either shift
# clock, and its hold counts from that edge.
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]

# Each clock's flip-flops take scan_en against that clock's own edge, and its
# hold is timed so. Its input delay taken against the other clock is a
# crossing, which the tester's scan_en, held for whole shift cycles, does not
# make, so setup from scan_en is bounded by one shift period from its port,
# in place of the core period that crossings.sdc gives the handshakes.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk]
set ring_scan_enables {}
foreach pin [all_registers -clock ring_clk -data_pins] {
  if { [string match */SE [get_full_name $pin]] } {
    lappend ring_scan_enables $pin
  }
}
if { [llength $ring_scan_enables] > 0 } {
  # the same bound towards the ring_clk flip-flops, once the flow has swapped
  # them for scan flip-flops
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports scan_en] -to $ring_scan_enables
}
