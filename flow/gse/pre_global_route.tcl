set hook_dir [file join [file dirname [info script]] .. scripts]
source $hook_dir/grt_over_blocks.tcl
source $hook_dir/repair_tolerant.tcl

# the tree step's hold buffers for the repairs after global routing too
if { [info exists ::env(HOLD_REPAIR_CELLS)] } {
  unset_dont_use [get_lib_cells $::env(HOLD_REPAIR_CELLS)]
}
