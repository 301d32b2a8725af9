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
# The port budgets of each mode count from the register that sign-off's
# session of that mode chose at the fast corner. Its session at the slow
# corner may choose another, so every figure is taken as sign-off's slack
# plus the change that this session measures, endpoint by endpoint and mode
# by mode.
#
# Before that, drivers of pins over the slew limit at the slow corner are
# swapped to SLVT as well, and after it the cells of each path that misses
# setup at the slow corner, while its hold holds.
#
# Every mode that sign-off times counts. An endpoint is repaired when its
# hold misses the margin in any mode, and each change is judged by the worst
# estimate over the modes in which sign-off times that endpoint, so a buffer
# for a scan input that misses hold in shift cannot take setup in func or
# mbist under its margin. The session holds one scene for each mode and
# corner.
#
# Environment: ECO_ODB, ECO_OUT, ECO_MAX_SLEW (the SDC's limit, in its unit),
# ECO_SPEF_DIR (sign-off's SS.spef and FF.spef), ECO_TIMING_DIR (sign-off's
# timing folder, with MODE/FF/sta.tsv and MODE/SS/sta.tsv for each mode),
# ECO_MODE_SDC (each mode followed by its constraints, read from ECO_ROOT),
# ECO_HOLD_MARGIN and ECO_SETUP_MARGIN (ns), ECO_HOLD_CELL, ECO_MAX_ADDED
# (buffers per endpoint).

proc eco_read_rows { tsv kind } {
  if { ![file exists $tsv] } {
    utl::error FLW 972 "no sign-off timing $tsv"
  }
  set rows {}
  set ended 0
  set file [open $tsv]
  while { [gets $file line] >= 0 } {
    set fields [split $line "\t"]
    if { [lindex $fields 0] == $kind } {
      lappend rows $fields
    }
    set ended [expr { [lindex $fields 0] == "end" }]
  }
  close $file
  if { !$ended } {
    utl::error FLW 972 "sign-off timing $tsv is cut off"
  }
  return $rows
}

proc eco_read_slacks { tsv check } {
  set slacks [dict create]
  foreach fields [eco_read_rows $tsv slack] {
    if { [lindex $fields 2] != $check } {
      continue
    }
    set pin [lindex $fields 5]
    set slack [lindex $fields 4]
    if { ![dict exists $slacks $pin] || $slack < [dict get $slacks $pin] } {
      dict set slacks $pin $slack
    }
  }
  if { [dict size $slacks] == 0 } {
    utl::error FLW 980 "no $check slack in $tsv"
  }
  return $slacks
}

# the register that each clock's port budgets count from, in sign-off's
# constraints as read
proc eco_read_references { sdc } {
  if { ![file exists $sdc] } {
    utl::error FLW 972 "no constraints as read by sign-off, $sdc"
  }
  set references [dict create]
  set file [open $sdc]
  while { [gets $file line] >= 0 } {
    if { [regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} \
            $line -> - clock pin] } {
      if { [dict exists $references $clock] && [dict get $references $clock] != $pin } {
        utl::error FLW 938 "two reference pins of $clock in $sdc"
      }
      dict set references $clock $pin
    }
  }
  close $file
  if { [dict size $references] == 0 } {
    utl::error FLW 938 "no reference pin in $sdc"
  }
  return $references
}

proc eco_pin { name } {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if { [llength $pin] != 1 } {
    utl::error FLW 981 "sign-off's endpoint $name is not one pin of this database"
  }
  return $pin
}

proc eco_slack { pin side mode corner } {
  set slack ""
  foreach path [find_timing_paths -to $pin -path_delay $side -scenes ${mode}_$corner] {
    if { $slack == "" || [get_property $path slack] < $slack } {
      set slack [get_property $path slack]
    }
  }
  if { $slack == "" } {
    return ""
  }
  return [expr { $slack * 1e-3 }]
}

# this session's worst setup at the slow corner and hold at the fast one,
# mode by mode
proc eco_report_worst { } {
  upvar #0 modes modes
  foreach mode $modes {
    set worst {}
    foreach {side corner} {max slow min fast} {
      set slack Inf
      foreach path [find_timing_paths -path_delay $side -scenes ${mode}_$corner] {
        set slack [expr { min($slack, [get_property $path slack]) }]
      }
      lappend worst $slack
    }
    utl::info FLW 925 [format "%s: worst setup %.1f ps at the slow corner, worst hold %.1f ps at the fast corner" $mode {*}$worst]
  }
}

# each endpoint's worst slack over the modes
proc eco_worst { figures } {
  set worst [dict create]
  dict for {mode slacks} $figures {
    dict for {pin slack} $slacks {
      if { ![dict exists $worst $pin] || $slack < [dict get $worst $pin] } {
        dict set worst $pin $slack
      }
    }
  }
  return $worst
}

# sign-off's figures by mode, in ns
set mode_sdc $::env(ECO_MODE_SDC)
set modes [dict keys $mode_sdc]
foreach tsv [glob -nocomplain -directory $::env(ECO_TIMING_DIR) */*/sta.tsv] {
  set mode [file tail [file dirname [file dirname $tsv]]]
  if { $mode ni $modes } {
    utl::error FLW 959 "sign-off timed mode $mode, which ECO_MODE_SDC leaves out"
  }
}
set hold_signoff [dict create]
set setup_signoff [dict create]
foreach mode $modes {
  dict set hold_signoff $mode [eco_read_slacks $::env(ECO_TIMING_DIR)/$mode/FF/sta.tsv hold]
  dict set setup_signoff $mode [eco_read_slacks $::env(ECO_TIMING_DIR)/$mode/SS/sta.tsv setup]
}
set hold_worst [eco_worst $hold_signoff]
set setup_worst [eco_worst $setup_signoff]
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set failing {}
set ports {}
dict for {pin slack} $hold_worst {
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
set counts {}
foreach mode $modes {
  set count 0
  dict for {pin slack} [dict get $hold_signoff $mode] {
    if { $slack < $hold_margin && [string first / $pin] >= 0 } {
      incr count
    }
  }
  lappend counts "$count in $mode"
}
utl::info FLW 982 "hold ECO: [llength $failing] endpoints under $hold_margin ns at sign-off's fast corner ([join $counts {, }])"

foreach library [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $library
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1

# one scene for each mode and corner
# Each mode reads the parasitics under its own name, because a scene that
# shares them with an earlier mode keeps that mode's port loads. Each mode's
# SDC is given sign-off's reference registers (boundary.sdc takes them from
# ::budget_reference), because a timing update while the modes are still
# being read, as at_mean_arrival makes, leaves a later mode without the
# endpoints that an earlier mode holds constant.
set here [pwd]
foreach mode $modes {
  read_spef -name ${mode}_SS $::env(ECO_SPEF_DIR)/SS.spef
  read_spef -name ${mode}_FF $::env(ECO_SPEF_DIR)/FF.spef
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef ${mode}_SS
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef ${mode}_FF

  set ::budget_reference [eco_read_references $::env(ECO_TIMING_DIR)/$mode/FF/effective.sdc]
  # The helper that the SDC sources refuses a second input delay with a
  # reference pin on a port, and keeps one record for the whole session.
  # OpenSTA keeps one SDC for each mode, so the record starts empty in each.
  namespace eval ::clock_arrival { variable referenced {} }
  cd $::env(ECO_ROOT)
  source [dict get $mode_sdc $mode]
  cd $here
  set_propagated_clock [all_clocks]
}
source $::env(SET_RC_TCL)
eco_report_worst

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

# this session's hold at the fast corner and setup at the slow one, in each
# mode in which sign-off and this session both time the endpoint
proc eco_measure { name } {
  upvar #0 hold_signoff hold_signoff setup_signoff setup_signoff
  set pin [eco_pin $name]
  set measured [dict create]
  foreach {check side corner} {hold min fast setup max slow} {
    dict for {mode slacks} [set ${check}_signoff] {
      if { [dict exists $slacks $name] } {
        set slack [eco_slack $pin $side $mode $corner]
        if { $slack != "" } {
          dict set measured $check $mode $slack
        }
      }
    }
  }
  return $measured
}

# This session's slack at the start. Sign-off also times the data pin of a
# scan flop in shift, where this session, with scan_en held at 1, drops the
# check. On the top of the 16214de build u_ingress.entry[258] missed hold by
# 4.7 ps in func, shift and mbist alike, over the same s_axis path. Such a
# mode is left out of the endpoint's estimates and listed, and an endpoint
# that this session times in no mode stops the ECO.
set start [dict create]
set untimed {}
proc eco_start { name } {
  upvar #0 start start untimed untimed modes modes hold_signoff hold_signoff setup_signoff setup_signoff
  foreach mode $modes {
    if { [dict exists $hold_signoff $mode $name] && ![dict exists $setup_signoff $mode $name] } {
      utl::error FLW 983 "no setup slack at sign-off's slow corner for $name in mode $mode"
    }
  }
  set measured [eco_measure $name]
  foreach check {hold setup} {
    set signed 0
    set timed 0
    dict for {mode slacks} [set ::${check}_signoff] {
      if { [dict exists $slacks $name] } {
        incr signed
        if { [dict exists $measured $check $mode] } {
          incr timed
        } else {
          lappend untimed "$name $check $mode"
        }
      }
    }
    if { $signed > 0 && $timed == 0 } {
      utl::error FLW 939 "sign-off times $check at $name, this session in no mode"
    }
  }
  dict set start $name $measured
}
foreach entry $failing {
  eco_start [lindex $entry 1]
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

# Sign-off's slack plus this session's change since the start, worst over
# the modes, and the mode of each. A check that sign-off makes in no mode
# gives Inf.
proc eco_estimate { name } {
  upvar #0 start start
  set worst [dict create hold {Inf {}} setup {Inf {}}]
  set measured [eco_measure $name]
  foreach check {hold setup} {
    set now [expr { [dict exists $measured $check] ? [dict keys [dict get $measured $check]] : {} }]
    set then [expr { [dict exists $start $name $check] ? [dict keys [dict get $start $name $check]] : {} }]
    if { $now != $then } {
      utl::error FLW 939 "this session times $check at $name in other modes than at the start"
    }
  }
  dict for {check slacks} $measured {
    upvar #0 ${check}_signoff signoff
    dict for {mode slack} $slacks {
      set estimate [expr { [dict get $signoff $mode $name] + $slack - [dict get $start $name $check $mode] }]
      if { $estimate < [lindex [dict get $worst $check] 0] } {
        dict set worst $check [list $estimate $mode]
      }
    }
  }
  lassign [dict get $worst hold] hold hold_mode
  lassign [dict get $worst setup] setup setup_mode
  return [list $hold $setup $hold_mode $setup_mode]
}

set cell [get_lib_cells */$::env(ECO_HOLD_CELL)]
if { [llength $cell] < 1 } {
  utl::error FLW 984 "no cell $::env(ECO_HOLD_CELL)"
}
set cell [lindex $cell 0]
set swapped 0
set added 0
set undone 0
set restored 0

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
  lassign [eco_estimate $name] hold setup hold_mode
  if { $hold >= $hold_margin } {
    continue
  }

  # buffers of one load on the path, to SLVT
  set path_swaps {}
  set path [lindex [find_timing_paths -to $pin -path_delay min -scenes ${hold_mode}_fast -sort_by_slack] 0]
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
      lappend path_swaps [list $inst $master $faster]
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

  # A path that keeps no buffer gets its own cells back, because there the
  # swaps only take hold away. A swap stays only where the endpoint's setup
  # needs it.
  if { $count == 0 } {
    foreach swap [lreverse $path_swaps] {
      lassign $swap inst master faster
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      lassign [eco_estimate $name] hold_back setup_back
      if { $setup_back < $setup_margin && $setup_back < $setup } {
        replace_cell $inst [lindex [get_lib_cells */$faster] 0]
        continue
      }
      set setup $setup_back
      incr swapped -1
      incr restored
    }
  }
  lassign [eco_estimate $name] hold setup hold_mode setup_mode
  if { $hold < $hold_margin || $setup < $setup_margin } {
    lappend left [format "%s hold %.4f (%s) setup %.4f (%s)" $name $hold $hold_mode $setup $setup_mode]
  }
  incr index
}
utl::info FLW 985 "hold ECO: $swapped buffers swapped to SLVT, $added SLVT buffers added, $undone taken out again for setup, $restored swaps put back on paths without a buffer"

# setup misses at the slow corner
# Cells of the endpoint's worst path take their SLVT flavour, from the
# endpoint back, until it meets the setup margin. A swap that would take the
# endpoint's hold under its margin is undone.
set setup_swapped 0
dict for {name slack} $setup_worst {
  if { $slack >= $setup_margin || [string first / $name] < 0 } {
    continue
  }
  set pin [eco_pin $name]
  if { ![dict exists $start $name] } {
    eco_start $name
  }
  lassign [eco_estimate $name] hold setup hold_mode setup_mode
  set path [lindex [find_timing_paths -to $pin -path_delay max -scenes ${setup_mode}_slow -sort_by_slack] 0]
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
  lassign [eco_estimate $name] hold setup hold_mode setup_mode
  if { $hold < $hold_margin || $setup < $setup_margin } {
    lappend left [format "%s hold %.4f (%s) setup %.4f (%s)" $name $hold $hold_mode $setup $setup_mode]
  }
}
utl::info FLW 991 "setup ECO: $setup_swapped cells swapped to SLVT"
if { $untimed != {} } {
  utl::warn FLW 992 "[llength $untimed] checks that sign-off makes are left out of the estimates, because this session does not time them: [lrange $untimed 0 9]"
}
utl::info FLW 986 "hold ECO: endpoints estimated outside the margins: [llength $left]"
foreach line $left {
  utl::info FLW 986 "  $line"
}
eco_report_worst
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
