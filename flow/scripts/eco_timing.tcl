# Timing ECO on a routed database against sign-off's own parasitics at its
# slow and fast corners. With ECO_ROUTE=0 slew and setup are repaired by
# swapping cells within their footprint (threshold voltage), which needs no
# new wiring. With ECO_ROUTE=1 slew, setup and hold are repaired freely, the changed cells are
# legalised and the whole design is routed again on the incremental global
# route: on the slice of 082a479 a detailed route of the touched nets alone
# stopped on a pin without access point (DRT-1231) on a net it had not
# touched. ECO_ROUTE=2 routes again only the nets of added, resized or moved
# cells. The result replaces the fill stage's database, from which the
# flow's final report and GDS steps run as before.
# Environment: ECO_ODB, ECO_SPEF_DIR (sign-off's SS.spef and FF.spef),
# ECO_SDC, ECO_OUT, ECO_ROUTE, ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ns),
# ECO_MAX_SLEW (the SDC's limit, in the libraries' unit), ECO_SLEW_MARGIN (%).

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(ECO_SDC)
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
report_worst_slack -max
report_worst_slack -min

# cells and pins before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The global router's callbacks follow every cell change, and crash on a swap
# unless its incremental state exists.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if { [info exists ::env(GRT_OVER_BLOCKS)] && $::env(GRT_OVER_BLOCKS) } {
  source [file dirname [info script]]/grt_over_blocks.tcl
}
global_route -start_incremental

if { !$::env(ECO_ROUTE) } {
  # Drivers of pins over the slew limit take the SLVT flavour of their cell,
  # which has the same footprint and pins.
  set limit $::env(ECO_MAX_SLEW)
  set swapped {}
  foreach net [get_nets *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { [llength $driver] != 1 } {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $limit } {
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if { [regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} faster] && [get_lib_cells -quiet */$faster] != "" } {
          replace_cell $inst [lindex [get_lib_cells */$faster] 0]
          lappend swapped "[get_full_name $inst] $master"
        }
        break
      }
    }
  }
  utl::info FLW 997 "timing ECO: [llength $swapped] drivers of pins over the slew limit swapped to SLVT: $swapped"
  report_check_types -max_slew -violators

  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -match_cell_footprint -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] || [lrange [dict get $before $name] 1 end] != [$inst getLocation] } {
      utl::error FLW 996 "timing ECO without routing moved or added $name"
    }
    if { [lindex [dict get $before $name] 0] != [[$inst getMaster] getName] } {
      lappend swaps [list $name [[$inst getMaster] getName]]
    }
  }
  report_worst_slack -max
  report_worst_slack -min

  # The incremental global router drops the wires of every net on a swapped
  # cell (14 nets open on the slice of abac8d2). The swaps are therefore
  # made again on a second copy of the routed database, which no tool
  # watches, and that copy is written.
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $::env(ECO_ODB)
  set routed_block [[$routed getChip] getBlock]
  foreach swap $swaps {
    lassign $swap name master_name
    set inst [$routed_block findInst $name]
    set master [$routed findMaster $master_name]
    if { $inst == "NULL" || $master == "NULL" || ![$inst swapMaster $master] } {
      utl::error FLW 994 "timing ECO: $name cannot take $master_name in the routed copy"
    }
  }
  set unrouted {}
  foreach net [$routed_block getNets] {
    if { ![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend unrouted [$net getName]
    }
  }
  if { [llength $unrouted] > 0 } {
    utl::error FLW 993 "timing ECO: [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
  }
  utl::info FLW 995 "timing ECO: [llength $swaps] cells swapped within their footprint, every net keeps its wires"
  odb::write_db $routed $::env(ECO_OUT)
  exit
}

remove_fillers
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# only new and resized cells move
set frozen {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName] \
         && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend frozen $inst
  }
}
detailed_placement
foreach inst $frozen {
  $inst setPlacementStatus PLACED
}
set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    incr added
  }
}

# nets routed again: every signal net, or with ECO_ROUTE=2 only the nets of
# added, resized or moved cells
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [dict get $before $name] != [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
}
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  if { $::env(ECO_ROUTE) == 1 || [dict exists $touched [$net getName]] } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 995 "timing ECO: $added cells added, [dict size $touched] nets touched, $rerouted signal nets routed again"
global_route -end_incremental
source [file dirname [info script]]/drt_layers.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)
