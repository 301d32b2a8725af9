# Hold ECO on a routed database, driven by sign-off's own slack figures.
#
# The hold misses that sign-off reports at the fast corner sit on paths whose
# setup slack at the slow corner is small: on the s_axis inputs of the top of
# 860aa62, -5.1 to -0.05 ps of hold against +18.7 to +27.5 ps of setup. The
# flow's hold buffers, BUFx2 in RVT, take about twice as long at the slow
# corner as at the fast one (28.9 and 14.5 ps), so one more of them costs more
# setup than these paths have. The SLVT flavour of the same cell is both
# faster and flatter (18.2 and 10.8 ps). Each failing path therefore has its
# buffers of a single load swapped to SLVT, which takes more delay away at the
# slow corner than at the fast one, and gets SLVT buffers added in front of
# its endpoint until the fast corner holds again: per path about 10 ps more
# hold at the fast corner for about 5 ps less setup at the slow one.
#
# This session's own slack differs from sign-off's by the register that the
# port budgets count from, which each session chooses for itself. Every
# figure is therefore taken as sign-off's slack plus the change that this
# session measures, endpoint by endpoint.
#
# Before that, drivers of pins over the slew limit at the slow corner are
# swapped to SLVT as well, and after it the cells of each path that misses
# setup at the slow corner, while its hold holds.
#
# Environment: ECO_ODB, ECO_OUT, ECO_MAX_SLEW (the SDC's limit, in its unit), ECO_SPEF_DIR (sign-off's SS.spef and
# FF.spef), ECO_TIMING_DIR (sign-off's timing folder of the mode, with
# FF/sta.tsv and SS/sta.tsv), ECO_MODE_SDC (that mode's constraints, read from
# ECO_ROOT), ECO_HOLD_MARGIN and ECO_SETUP_MARGIN (ns), ECO_HOLD_CELL,
# ECO_MAX_ADDED (buffers per endpoint).

proc eco_read_slacks { tsv check } {
  set slacks [dict create]
  set file [open $tsv]
  while { [gets $file line] >= 0 } {
    set fields [split $line "\t"]
    if { [lindex $fields 0] != "slack" || [lindex $fields 2] != $check } {
      continue
    }
    set pin [lindex $fields 5]
    set slack [lindex $fields 4]
    if { ![dict exists $slacks $pin] || $slack < [dict get $slacks $pin] } {
      dict set slacks $pin $slack
    }
  }
  close $file
  if { [dict size $slacks] == 0 } {
    utl::error FLW 980 "no $check slack in $tsv"
  }
  return $slacks
}

proc eco_pin { name } {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if { [llength $pin] != 1 } {
    utl::error FLW 981 "sign-off's endpoint $name is not one pin of this database"
  }
  return $pin
}

proc eco_slack { pin side corner } {
  set path [find_timing_paths -to $pin -path_delay $side -corner $corner]
  if { $path == "" } {
    return ""
  }
  return [expr { [get_property $path slack] * 1e-3 }]
}

# sign-off's figures, in ns
set hold_signoff [eco_read_slacks $::env(ECO_TIMING_DIR)/FF/sta.tsv hold]
set setup_signoff [eco_read_slacks $::env(ECO_TIMING_DIR)/SS/sta.tsv setup]
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set failing {}
set ports {}
dict for {pin slack} $hold_signoff {
  if { $slack >= $hold_margin } {
    continue
  }
  if { [string first / $pin] < 0 } {
    lappend ports [format "%s hold %.4f (a port: not handled)" $pin $slack]
  } else {
    lappend failing [list $slack $pin]
  }
}
set failing [lsort -real -index 0 $failing]
utl::info FLW 982 "hold ECO: [llength $failing] endpoints under $hold_margin ns at sign-off's fast corner"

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
set here [pwd]
cd $::env(ECO_ROOT)
source $::env(ECO_MODE_SDC)
cd $here
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
report_worst_slack -max
report_worst_slack -min

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if { [info exists ::env(GRT_OVER_BLOCKS)] && $::env(GRT_OVER_BLOCKS) } {
  source [file dirname [info script]]/grt_over_blocks.tcl
}
global_route -start_incremental
remove_fillers

# this session's slack at the start, for every failing endpoint
set start [dict create]
foreach entry $failing {
  set name [lindex $entry 1]
  if { ![dict exists $setup_signoff $name] } {
    utl::error FLW 983 "no setup slack at sign-off's slow corner for $name"
  }
  set pin [eco_pin $name]
  dict set start $name [list [eco_slack $pin min fast] [eco_slack $pin max slow]]
}

# Drivers of pins over the slew limit at the slow corner take the SLVT
# flavour of their cell, which has the same footprint and pins (in
# topflow_v6 a BUFx10 with 77 loads over 45 um read 0.342 ns).
set swapped_slew {}
set slew_nets {}
if { [info exists ::env(ECO_MAX_SLEW)] } {
  foreach net [get_nets *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { [llength $driver] != 1 } {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $::env(ECO_MAX_SLEW) } {
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if { [regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} faster] && [get_lib_cells -quiet */$faster] != "" } {
          replace_cell $inst [lindex [get_lib_cells */$faster] 0]
          lappend swapped_slew "[get_full_name $inst] $master"
        }
        lappend slew_nets $net
        break
      }
    }
  }
}
utl::info FLW 989 "slew ECO: [llength $swapped_slew] drivers of pins over the slew limit swapped to SLVT: $swapped_slew"

proc eco_estimate { name } {
  upvar #0 start start hold_signoff hold_signoff setup_signoff setup_signoff
  set pin [eco_pin $name]
  lassign [dict get $start $name] hold0 setup0
  return [list [expr { [dict get $hold_signoff $name] + [eco_slack $pin min fast] - $hold0 }] \
               [expr { [dict get $setup_signoff $name] + [eco_slack $pin max slow] - $setup0 }]]
}

set cell [get_lib_cells */$::env(ECO_HOLD_CELL)]
if { [llength $cell] < 1 } {
  utl::error FLW 984 "no cell $::env(ECO_HOLD_CELL)"
}
set cell [lindex $cell 0]
set swapped 0
set added 0
set undone 0

# takes out the buffer that insert_buffer just put in front of pin: the pin
# goes back on the buffer's input net, and the buffer and its output net go.
# The buffer is found as the driver of the pin's net, since insert_buffer may
# add a number to the name that it is given.
proc eco_undo_buffer { buffer_name pin } {
  set iterm [sta::sta_to_db_pin $pin]
  set out_net [$iterm getNet]
  set driver [expr { $out_net == "NULL" ? "NULL" : [$out_net getFirstOutput] }]
  if { $driver == "NULL" || [string first $buffer_name [[$driver getInst] getName]] != 0 } {
    utl::error FLW 979 "no buffer $buffer_name in front of [get_full_name $pin] to take out"
  }
  set inst [$driver getInst]
  set in_net [[$inst findITerm A] getNet]
  if { $in_net == "NULL" || [llength [$out_net getITerms]] != 2 } {
    utl::error FLW 978 "buffer [$inst getName] does not drive [get_full_name $pin] alone"
  }
  $iterm disconnect
  odb::dbInst_destroy $inst
  $iterm connect $in_net
  odb::dbNet_destroy $out_net
}
set left $ports
set index 0
foreach entry $failing {
  set name [lindex $entry 1]
  set pin [eco_pin $name]
  lassign [eco_estimate $name] hold setup
  if { $hold >= $hold_margin } {
    continue
  }

  # buffers of one load on the path, to SLVT
  set path [find_timing_paths -to $pin -path_delay min -corner fast]
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if { [get_property $point_pin direction] != "output" } {
      continue
    }
    set inst [get_cells -of_objects $point_pin]
    set master [get_property $inst ref_name]
    set net [get_nets -of_objects $point_pin]
    if { [regsub {^(BUFx[0-9]+f?_ASAP7_75t_)[LR]$} $master {\1SL} faster] \
           && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 1 } {
      replace_cell $inst [lindex [get_lib_cells */$faster] 0]
      incr swapped
    }
  }

  # SLVT buffers in front of the endpoint until it holds. A buffer that
  # takes the endpoint's setup under its margin is taken out again, and the
  # endpoint gets no more. Until then such a buffer stayed in: in the ECO of
  # the ec78e7f build u_ingress.entry[71] kept an estimated 2.9 ps of setup
  # against a margin of 3.
  set count 0
  lassign [eco_estimate $name] hold setup
  while { $hold < $hold_margin && $count < $::env(ECO_MAX_ADDED) } {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    set buffer_name "eco_hold_${index}_$count"
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location $location -buffer_name $buffer_name -net_name "${buffer_name}_net"
    lassign [eco_estimate $name] hold_with setup_with
    if { $setup_with < $setup_margin } {
      eco_undo_buffer $buffer_name $pin
      incr undone
      lassign [eco_estimate $name] hold setup
      break
    }
    set hold $hold_with
    set setup $setup_with
    incr count
    incr added
  }
  if { $hold < $hold_margin || $setup < $setup_margin } {
    lappend left [format "%s hold %.4f setup %.4f" $name $hold $setup]
  }
  incr index
}
utl::info FLW 985 "hold ECO: $swapped buffers swapped to SLVT, $added SLVT buffers added, $undone taken out again for setup"

# setup misses at the slow corner
# Cells of the endpoint's worst path take their SLVT flavour, from the
# endpoint back, until it meets the setup margin. A swap that would take the
# endpoint's hold under its margin is undone.
set setup_swapped 0
dict for {name slack} $setup_signoff {
  if { $slack >= $setup_margin || [string first / $name] < 0 } {
    continue
  }
  set pin [eco_pin $name]
  if { ![dict exists $start $name] } {
    dict set start $name [list [eco_slack $pin min fast] [eco_slack $pin max slow]]
  }
  set path [find_timing_paths -to $pin -path_delay max -corner slow]
  set cells {}
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if { [get_property $point_pin direction] == "output" } {
      set cells [linsert $cells 0 [get_cells -of_objects $point_pin]]
    }
  }
  foreach inst $cells {
    lassign [eco_estimate $name] hold setup
    if { $setup >= $setup_margin } {
      break
    }
    set master [get_property $inst ref_name]
    if { ![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} faster] || [get_lib_cells -quiet */$faster] == "" } {
      continue
    }
    replace_cell $inst [lindex [get_lib_cells */$faster] 0]
    lassign [eco_estimate $name] hold setup
    if { $hold < $hold_margin } {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      continue
    }
    incr setup_swapped
  }
  lassign [eco_estimate $name] hold setup
  if { $hold < $hold_margin || $setup < $setup_margin } {
    lappend left [format "%s hold %.4f setup %.4f" $name $hold $setup]
  }
}
utl::info FLW 991 "setup ECO: $setup_swapped cells swapped to SLVT"
utl::info FLW 986 "hold ECO: endpoints estimated outside the margins: [llength $left]"
foreach line $left {
  utl::info FLW 986 "  $line"
}
report_worst_slack -max
report_worst_slack -min
# Pins still over the slew limit at the slow corner once their driver is
# swapped get a buffer each, half way along the line from the driver to them.
# On place14124/A in the top of the abac8d2 build the wire, not the driver,
# set the slew: 0.378 ns at sign-off with the driver in SLVT, and about 0.317
# ns in this session's estimate even with a BUFx12f. The new buffers and
# their nets have no parasitics here: sign-off judges them.
set split_slew {}
if { [info exists ::env(ECO_SLEW_CELL)] && $::env(ECO_SLEW_CELL) != "" } {
  set slew_cell [lindex [get_lib_cells */$::env(ECO_SLEW_CELL)] 0]
  if { $slew_cell == "" } {
    utl::error FLW 991 "no cell $::env(ECO_SLEW_CELL) for the slew buffers"
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach net $slew_nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set far {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $::env(ECO_MAX_SLEW) } {
        lappend far $pin
      }
    }
    if { [llength $far] == 0 } {
      continue
    }
    # one buffer for each such pin, so that each drives half its line
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x0 y0
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    foreach pin $far {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x1 y1
      set location [list [expr { ($x0 + $x1) / 2.0 / $dbu }] [expr { ($y0 + $y1) / 2.0 / $dbu }]]
      insert_buffer -buffer_cell $slew_cell -load_pins $pin -location $location -buffer_name eco_slew
      lappend split_slew "[get_full_name $pin] ([get_full_name $net], [llength $far] of $loads loads, buffer at [format {%.1f %.1f} {*}$location])"
    }
  }
}
utl::info FLW 990 "slew ECO: [llength $split_slew] pins given a buffer of their own: $split_slew"

if { [info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN) } {
  utl::info FLW 988 "hold ECO: dry run, nothing written"
  exit
}

# only new cells move
set frozen {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend frozen $inst
  }
}
detailed_placement
foreach inst $frozen {
  $inst setPlacementStatus PLACED
}

# nets of added or moved cells are routed again; a swap keeps its pins
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [lrange [dict get $before $name] 1 end] != [$inst getLocation] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 987 "hold ECO: [dict size $touched] nets routed again"
global_route -end_incremental
source [file dirname [info script]]/drt_layers.tcl

source [file dirname [info script]]/drt_retry.tcl
route_with_retry $::env(REPORTS_DIR)/eco_hold_drc.rpt eco_hold.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)
