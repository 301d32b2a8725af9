# After global placement: output port registers beside their pins, then the
# scan chains stitched over the placed flops.
set hook_dir [file dirname [info script]]
source $hook_dir/port_registers.tcl
source $hook_dir/scan_stitch.tcl
