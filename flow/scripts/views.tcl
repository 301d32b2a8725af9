set corner $::env(VIEW_CORNER)
set odb_file $::env(VIEW_ODB)
set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)

# one corner per session
# With several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output, which would hide hold misses at the top.
switch -- $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { utl::error FLW 960 "unknown corner $corner" }
}
foreach library $libraries {
  read_liberty $library
}
read_db $odb_file

# constraints without the ports' driving cell
# write_timing_model would count the driving cell of the clock port into every
# arc, about 25 ps, so the call is dropped while the slice's SDC is read.
rename set_driving_cell sta_set_driving_cell
proc set_driving_cell { args } { }
source $::env(VIEW_SDC)
rename set_driving_cell {}
rename sta_set_driving_cell set_driving_cell
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics and clocks of the stage
set stage 0
regexp {^([0-9])_} [file tail $odb_file] -> stage
set spef_file [file rootname $odb_file].spef
if { $stage >= 6 && [file exists $spef_file] } {
  read_spef $spef_file
} elseif { $stage >= 3 } {
  estimate_parasitics -placement
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
utl::info FLW 961 "$design $corner view from [file tail $odb_file], stage $stage"

# pins as the top expects them
# signals on M5 along the south edge, supplies on M6 straps
if { [info exists ::env(VIEW_SLICE_PINS)] && $::env(VIEW_SLICE_PINS) } {
  set block [ord::get_db_block]
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set supply [expr { [$bterm getSigType] in {POWER GROUND} }]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if { $supply ? $layer != "M6" : ($layer != "M5" || [$box yMin] != 0) } {
          lappend misplaced "[$bterm getName] on $layer"
        }
      }
    }
  }
  if { [llength $misplaced] > 0 } {
    utl::error FLW 962 "pins off the abstract's layers: [lrange $misplaced 0 9]"
  }
}

# views
# Note that write_timing_model leaves out set_timing_derate, so the arcs carry
# no on-chip variation of the paths inside the slice.
file mkdir $view_dir
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if { [info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) } {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
