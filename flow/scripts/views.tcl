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

# constraints without the ports' driving cell and load
# write_timing_model would count the driving cell of the clock port into every
# arc, about 25 ps, and the SDC's output load into every clock-to-output arc on
# top of the table's own load index: with set_load 30 the slice's slow view
# gave dr_data[96] 428 ps (fall) at 1.44 fF, where the session reached the
# pin in 363 ps with no load, so the top read hold at its spine registers up
# to 80 ps better than flat timing did. Both calls are dropped while the SDC
# is read.
foreach command {set_driving_cell set_load} {
  rename $command sta_$command
  proc $command { args } { }
}
source $::env(VIEW_SDC)
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename sta_$command $command
}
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

# the clock's edge at the block's clock port
# write_timing_model gives scalar setup and hold constraints, taken at the
# clock port's transition, which is an ideal edge where none is set. At the
# slice's fast corner, the hold slack of scan_in[0] fell by 4.6, 7.9 and 10.3
# ps as the clock port's transition went from 0 to 20, 40 and 60 ps. The
# views are therefore taken at VIEW_CLOCK_SLEW (ps), the edge that the top
# gives the blocks' clock pins, and each clock pin of the view carries
# VIEW_CLOCK_MAX_SLEW as its max_transition, so that a top that gives a
# slower edge fails sign-off's slew check there.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_ports -quiet [get_full_name $source]]
    if { $port != "" && [lsearch -exact $clock_ports [get_full_name $port]] < 0 } {
      lappend clock_ports [get_full_name $port]
    }
  }
}
if { [info exists ::env(VIEW_CLOCK_SLEW)] } {
  foreach port $clock_ports {
    set_input_transition $::env(VIEW_CLOCK_SLEW) [get_ports $port]
  }
}

# on-chip variation inside the block
# write_timing_model leaves out set_timing_derate, and a top applies its own
# derates only to the view's delay arcs, never to its setup and hold
# constraints. Each input's constraints would then lack the derates of the
# clock and data paths behind it: the top read hold at the slice's scan inputs
# about 25 ps better than flat timing did. So each input's worst setup and
# hold slack is taken with the SDC's derates and without them, and the
# difference is added to that input's constraints in the written view.
proc view_input_slacks { } {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}
set derated [view_input_slacks]
unset_timing_derate
set plain [view_input_slacks]
set deltas {}
set largest {0 0}
dict for {name pair} $derated {
  lassign $pair setup_derated hold_derated
  lassign [dict get $plain $name] setup_plain hold_plain
  set delta {}
  foreach derated_slack [list $setup_derated $hold_derated] plain_slack [list $setup_plain $hold_plain] index {0 1} {
    # an input with no path to a register keeps its view as written
    if { ![string is double -strict $derated_slack] || ![string is double -strict $plain_slack]
         || abs($derated_slack) > 1e20 || abs($plain_slack) > 1e20 } {
      lappend delta 0.0
      continue
    }
    set difference [expr { $plain_slack - $derated_slack }]
    if { $difference < -0.01 } {
      utl::error FLW 963 "$name: the derates improve its slack by [expr { -$difference }] ps"
    }
    set difference [expr { max(0.0, $difference) }]
    lappend delta $difference
    lset largest $index [expr { max([lindex $largest $index], $difference) }]
  }
  dict set deltas $name $delta
}
utl::info FLW 964 "derates at the inputs: up to [format %.2f [lindex $largest 0]] ps of setup and [format %.2f [lindex $largest 1]] ps of hold added to the view's constraints"

# adds each input's deltas to the values of its setup_rising and hold_rising
# constraint tables in the Liberty file that write_timing_model gave
# and returns the number of values changed for each input
proc view_add_deltas { lib_file deltas } {
  set in [open $lib_file r]
  set lines [split [read $in] "\n"]
  close $in
  set out_lines {}
  set pin ""
  set type ""
  set in_table 0
  set in_values 0
  set changed {}
  foreach line $lines {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      set type ""
    } elseif { [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type] } {
    } elseif { [regexp {^\s*(rise|fall)_constraint\(} $line] } {
      set in_table 1
    } elseif { [regexp {^\s*\w+\(} $line] && ![regexp {^\s*(values|index_[0-9])\(} $line] } {
      set in_table 0
    }
    if { $in_table && [regexp {^\s*values\(} $line] } {
      set in_values 1
    }
    if { $in_values } {
      set index [lsearch -exact {setup_rising hold_rising} $type]
      if { $index >= 0 && [dict exists $deltas $pin] } {
        set delta [lindex [dict get $deltas $pin] $index]
        set numbers [regexp -all -inline -indices {[-+]?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?} $line]
        # values("..."): the numbers sit inside the quotes
        set quoted [regexp -all -inline -indices {"[^"]*"} $line]
        foreach range [lreverse $numbers] {
          lassign $range first last
          set inside 0
          foreach q $quoted {
            if { $first > [lindex $q 0] && $last < [lindex $q 1] } { set inside 1 }
          }
          if { !$inside } { continue }
          set value [string range $line $first $last]
          set line [string replace $line $first $last [format %.5f [expr { $value + $delta }]]]
          dict incr changed $pin
        }
      }
      if { [string first ")" [regsub -all {"[^"]*"} $line ""]] >= 0 } {
        set in_values 0
      }
    }
    lappend out_lines $line
  }
  set out [open $lib_file w]
  puts -nonewline $out [join $out_lines "\n"]
  close $out
  return $changed
}

# gives each clock pin of the Liberty file a max_transition and returns
# their number
proc view_clock_limit { lib_file limit } {
  set in [open $lib_file r]
  set lines [split [read $in] "\n"]
  close $in
  set out_lines {}
  set count 0
  foreach line $lines {
    lappend out_lines $line
    if { [regexp {^(\s*)clock\s*:\s*true\s*;} $line -> indent] } {
      lappend out_lines "${indent}max_transition : [format %.5f $limit];"
      incr count
    }
  }
  set out [open $lib_file w]
  puts -nonewline $out [join $out_lines "\n"]
  close $out
  return $count
}

# The clock-tree arcs that write_timing_model gives a top count only the
# top's own registers, and in the typical view of the top of abac8d2 its
# min arc on clk (428.5 ps) lay above its max (317.2 ps). Each clock port's
# arcs are therefore set to the earliest and latest clock arrival over every
# register that the clock reaches, in this session without derates: the
# top's own registers at their clock pins, and the registers inside each
# hardened block at the block's clock pin plus the block view's own min and
# max clock-tree path (VIEW_BLOCK_LIB, VIEW_BLOCK_CLOCK_PIN).
proc view_lib_tree_path { lib_file clock_pin kind } {
  set in [open $lib_file r]
  set text [read $in]
  close $in
  set start [string first "pin(\"$clock_pin\")" $text]
  set at [string first "timing_type : $kind;" $text $start]
  if { $start < 0 || $at < 0 || ![regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $text -> value] } {
    utl::error FLW 968 "no $kind on $clock_pin in $lib_file"
  }
  return $value
}

proc view_clock_tree_range { clock_port } {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if { [get_full_name $source] == $clock_port } {
        lappend clocks $clock
      }
    }
  }
  set names [lmap clock $clocks { get_property $clock name }]
  # earliest and latest arrival of each edge: rise_min rise_max fall_min fall_max
  set range {{} {} {} {}}
  set arrivals {}
  # a hardened block's view has timing checks, so all_registers lists its
  # clock pin as well: it is counted below, with the block's own tree. Only
  # the block of VIEW_BLOCK_LIB is left out here: a memory macro has the same
  # LEF class (BLOCK) and its clock pin is a register's, so the slice's
  # memories count at their pins (skipping every BLOCK took the slice's slow
  # max from 319.1 to 301.5 ps in the f624828 build).
  set block_name ""
  if { [info exists ::env(VIEW_BLOCK_LIB)] } {
    set block_name [file rootname [file tail $::env(VIEW_BLOCK_LIB)]]
  }
  foreach pin [all_registers -clock $clocks -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if { $block_name != "" && [$master isBlock] && [string first [$master getName] $block_name] == 0 } {
      continue
    }
    lappend arrivals [list $pin 0 0]
  }
  if { [info exists ::env(VIEW_BLOCK_LIB)] } {
    set block_paths {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      lappend block_paths [view_lib_tree_path $::env(VIEW_BLOCK_LIB) $::env(VIEW_BLOCK_CLOCK_PIN) $kind]
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if { ![[$inst getMaster] isBlock] || [string first [[$inst getMaster] getName] $block_name] != 0 } {
        continue
      }
      set iterm [$inst findITerm $::env(VIEW_BLOCK_CLOCK_PIN)]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
        continue
      }
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet [[$iterm getNet] getName]]] {
        if { [sta::sta_to_db_pin $pin] != $iterm } {
          continue
        }
        # only a block that this clock reaches
        foreach clock [get_property $pin clocks] {
          if { [lsearch -exact $names [get_property $clock name]] >= 0 } {
            lappend arrivals [list $pin {*}$block_paths]
            break
          }
        }
      }
    }
  }
  # arrivals count from the clock's own edge of each kind; the clock's
  # waveform is in seconds, its period property in the timer's unit
  set clock [lindex $clocks 0]
  set scale [expr { [get_property $clock period] / [$clock period] }]
  set waveform [lmap time [$clock waveform] { expr { $time * $scale } }]
  foreach entry $arrivals {
    lassign $entry pin early_add late_add
    set index 0
    foreach edge {rise fall} edge_time $waveform {
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if { [string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e20 } {
        set early [expr { $early - $edge_time + $early_add }]
        set late [expr { $late - $edge_time + $late_add }]
        set low [lindex $range $index]
        set high [lindex $range [expr { $index + 1 }]]
        lset range $index [expr { $low == "" ? $early : min($low, $early) }]
        lset range [expr { $index + 1 }] [expr { $high == "" ? $late : max($high, $late) }]
      }
      incr index 2
    }
  }
  if { [lsearch $range {}] >= 0 } {
    utl::error FLW 969 "no register arrival on the clock of $clock_port"
  }
  return $range
}

# sets the values of a clock pin's min and max clock_tree_path arcs in the
# Liberty file from a range {rise_min rise_max fall_min fall_max} and
# returns the number of values set
proc view_set_tree_paths { lib_file clock_pin range } {
  lassign $range rise_min rise_max fall_min fall_max
  set in [open $lib_file r]
  set lines [split [read $in] "\n"]
  close $in
  set out_lines {}
  set pin ""
  set type ""
  set edge ""
  set count 0
  foreach line $lines {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      set type ""
    } elseif { [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type] } {
    } elseif { [regexp {^\s*cell_(rise|fall)\(} $line -> edge] } {
    } elseif { $pin == $clock_pin && [regexp {^(\s*values\(")[-0-9.eE+]+("\);.*)$} $line -> head tail] } {
      set value ""
      switch -- "$type $edge" {
        "min_clock_tree_path rise" { set value $rise_min }
        "max_clock_tree_path rise" { set value $rise_max }
        "min_clock_tree_path fall" { set value $fall_min }
        "max_clock_tree_path fall" { set value $fall_max }
      }
      if { $value != "" } {
        set line "$head[format %.5f $value]$tail"
        incr count
      }
    }
    lappend out_lines $line
  }
  set out [open $lib_file w]
  puts -nonewline $out [join $out_lines "\n"]
  close $out
  return $count
}

# early against late clock-to-output
# write_timing_model gives each clock-to-output arc the late arrival at the
# output only (OpenSTA's MakeTimingModel takes MinMax::max for it), and a top
# uses that one table for its hold checks as well. The early arrival is
# shorter, even without derates and at one corner, since the libraries give
# pin capacitance as a range and the early analysis takes its low end: at the
# slice's fast corner of the f624828 build the early path to dr_data[95] took
# 211.0 ps against the arc's 218.8 ps, and flat timing read hold at the spine
# registers behind it 10 ps worse than the top's sign-off did. The top
# therefore gives a block view's delays an early derate of its own
# (block_view_early_derate in its clocks.sdc), and each view session checks
# that derate against its own early and late arrivals.

# the arrivals at each output that a clock reaches, without derates, as a
# dict of output name and {rise_early rise_late fall_early fall_late}
proc view_output_arrivals { } {
  set arrivals {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set driver [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction==output"]
    if { [llength $driver] != 1 } {
      continue
    }
    set values {}
    foreach key {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
      lappend values [get_property $driver $key]
    }
    dict set arrivals $name $values
  }
  return $arrivals
}

# the smallest ratio of an early arrival (from early_arrivals) to the late
# one (from late_arrivals) over all outputs and both edges, as
# {ratio output edge early late count}; edges that no clock reaches are left out
proc view_early_ratio { early_arrivals late_arrivals } {
  set worst {}
  set count 0
  dict for {name late_values} $late_arrivals {
    if { ![dict exists $early_arrivals $name] } {
      continue
    }
    set early_values [dict get $early_arrivals $name]
    foreach edge {rise fall} early [list [lindex $early_values 0] [lindex $early_values 2]] \
      late [list [lindex $late_values 1] [lindex $late_values 3]] {
      if { ![string is double -strict $early] || ![string is double -strict $late]
           || abs($early) > 1e20 || abs($late) > 1e20 || $late <= 0 } {
        continue
      }
      incr count
      set ratio [expr { double($early) / $late }]
      if { $worst == {} || $ratio < [lindex $worst 0] } {
        set worst [list $ratio $name $edge $early $late]
      }
    }
  }
  if { $worst == {} } {
    return {}
  }
  return [list {*}$worst $count]
}

# the top's global early derate and its early derate on block views, read
# from its clocks SDC, as {global block}; an error where either is missing
proc view_sdc_early_derates { sdc_file } {
  set in [open $sdc_file r]
  set text [read $in]
  close $in
  if { ![regexp -line {^\s*set_timing_derate\s+-early\s+([0-9.]+)\s*$} $text -> global] } {
    error "no global set_timing_derate -early in $sdc_file"
  }
  if { ![regexp -line {^\s*set\s+block_view_early_derate\s+([0-9.]+)\s*$} $text -> block] } {
    error "no block_view_early_derate in $sdc_file"
  }
  return [list $global $block]
}

# a message where the block derate is not at most the global one times the
# ratio, else an empty string
proc view_early_derate_short { global block ratio } {
  set bound [expr { $global * $ratio }]
  if { $block > $bound } {
    return [format "the top's early derate on block views, %.4f, is over %.4f (its global %.4f times %.4f)" $block $bound $global $ratio]
  }
  return ""
}

# the inputs with a delta of which the view had no constraint value
proc view_missed_deltas { deltas changed } {
  set missed {}
  dict for {name delta} $deltas {
    if { [lindex $delta 0] + [lindex $delta 1] > 0 && ![dict exists $changed $name] } {
      lappend missed $name
    }
  }
  return $missed
}

# views
# The slack queries above have updated the timing. Written as the first
# timing command of a session, the model's clock-to-output arcs came out 16 to
# 39 ps under the session's own path arrivals at the fast corner (gse_slice of
# the abac8d2 build), and every later write in that session repeated them.
file mkdir $view_dir
set lib_file $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $lib_file
set changed [view_add_deltas $lib_file $deltas]
set missed [view_missed_deltas $deltas $changed]
if { [llength $missed] > 0 } {
  utl::error FLW 966 "no constraint of [llength $missed] derated inputs found in [file tail $lib_file]: [lrange $missed 0 9]"
}
if { [info exists ::env(VIEW_CLOCK_MAX_SLEW)] } {
  set clock_pins [view_clock_limit $lib_file $::env(VIEW_CLOCK_MAX_SLEW)]
  if { $clock_pins != [llength $clock_ports] } {
    utl::error FLW 967 "$clock_pins clock pins in [file tail $lib_file] for the clock ports $clock_ports"
  }
}
# with ideal clocks (before the tree) the views keep the tool's arcs
foreach port [expr { $stage >= 4 ? $clock_ports : {} }] {
  set range [view_clock_tree_range $port]
  set values [view_set_tree_paths $lib_file $port $range]
  if { $values != 4 } {
    utl::error FLW 970 "$values clock-tree path values of $port set in [file tail $lib_file], not 4"
  }
  utl::info FLW 971 [format "%s: clock-tree paths %.1f to %.1f ps (rise), %.1f to %.1f ps (fall)" $port {*}$range]
}
utl::info FLW 965 "[tcl::mathop::+ 0 {*}[dict values $changed]] constraint values of [dict size $changed] inputs derated in [file tail $lib_file]"
# Once the model is written, the early arrivals at the lowest edge that a top
# gives the clock pins (VIEW_CLOCK_MIN_SLEW, ps) are set against the late ones
# at the view's own edge, which the arcs were written at.
if { $stage >= 4 && [info exists ::env(VIEW_CLOCK_MIN_SLEW)] } {
  set late_arrivals [view_output_arrivals]
  foreach port $clock_ports {
    set_input_transition $::env(VIEW_CLOCK_MIN_SLEW) [get_ports $port]
  }
  set early_arrivals [view_output_arrivals]
  set worst [view_early_ratio $early_arrivals $late_arrivals]
  if { $worst == {} } {
    utl::error FLW 955 "no output that a clock reaches, so no early ratio"
  }
  lassign $worst ratio name edge early late count
  utl::info FLW 956 [format "early against late clock-to-output over %d output edges: at least %.4f (%s %s, %.1f against %.1f ps, clock edge %s against %s ps)" \
    $count $ratio $name $edge $early $late $::env(VIEW_CLOCK_MIN_SLEW) $::env(VIEW_CLOCK_SLEW)]
  if { [info exists ::env(VIEW_EARLY_DERATE_SDC)] } {
    lassign [view_sdc_early_derates $::env(VIEW_EARLY_DERATE_SDC)] global block
    set short [view_early_derate_short $global $block $ratio]
    if { $short != "" } {
      utl::error FLW 957 "$short: lower block_view_early_derate in [file tail $::env(VIEW_EARLY_DERATE_SDC)]"
    }
    utl::info FLW 958 [format "the top's early derate on the view, %.4f, is at most %.4f" $block [expr { $global * $ratio }]]
  }
}
if { [info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) } {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
