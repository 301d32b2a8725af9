# After global placement of the top: output port registers beside their
# pins, those that feed the core as well among them, then the scan chains
# stitched over the placed flops.
set hook_dir [file normalize [file dirname [info script]]/../scripts]
source $hook_dir/port_registers.tcl
source $hook_dir/port_registers_shared.tcl
source $hook_dir/scan_stitch.tcl
