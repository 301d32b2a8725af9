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
  typical {
    # ADDITIONAL_LIBS holds a hardened block's slow view, whose arcs would
    # stand in the typical views of a level above it
    if { [info exists ::env(VIEW_BLOCK_LIB)] } {
      set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(VIEW_BLOCK_LIB)]
    } else {
      set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
    }
  }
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

# the SDC's derates, kept to be set again for the early views
set sdc_derates {}
rename set_timing_derate sta_set_timing_derate
proc set_timing_derate { args } {
  lappend ::sdc_derates $args
  sta_set_timing_derate {*}$args
}

source $::env(VIEW_SDC)
foreach command {set_driving_cell set_load set_timing_derate} {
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

# early views
# Each corner also gets an early view for hold, the late view with the tables
# of its clock-to-output arcs written again from the session's early
# arrivals. Every other group, the hold constraints among them, stays as the
# late view has it.

# the clock-to-output tables of a Liberty file, as a dict of
# {pin related_pin timing_type table} and {index values}; a scalar table
# has an empty index
proc view_output_tables { lib_file } {
  set in [open $lib_file r]
  set lines [split [read $in] "\n"]
  close $in
  set tables {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set index {}
  foreach line $lines {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      set type ""
      set table ""
    } elseif { [regexp {^\s*timing\(\)} $line] } {
      set related ""
      set type ""
      set table ""
    } elseif { [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related] } {
    } elseif { [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type] } {
    } elseif { [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table] } {
      set index {}
    } elseif { [regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers] } {
      set index [lmap number [split $numbers ","] { string trim $number }]
    } elseif { [regexp {^\s*values\("([^"]*)"\)} $line -> numbers] } {
      if { $table != "" && $type in {rising_edge falling_edge} } {
        set values [lmap number [split $numbers ","] { string trim $number }]
        dict set tables [list $pin $related $type $table] [list $index $values]
      }
    } elseif { [regexp {^\s*\w+\(} $line] } {
      set table ""
    }
  }
  return $tables
}

# writes the Liberty file as library early_library into early_file with the
# values of the clock-to-output tables in early (a dict as view_output_tables
# gives, of value lists) and returns the number of tables written
proc view_write_early { lib_file early_file early_library early } {
  set in [open $lib_file r]
  set lines [split [read $in] "\n"]
  close $in
  set out_lines {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set count 0
  foreach line $lines {
    if { [regexp {^library\s*\(\s*[^)]+\)(.*)$} $line -> rest] } {
      set line "library ($early_library)$rest"
    } elseif { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      set type ""
      set table ""
    } elseif { [regexp {^\s*timing\(\)} $line] } {
      set related ""
      set type ""
      set table ""
    } elseif { [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related] } {
    } elseif { [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type] } {
    } elseif { [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table] } {
    } elseif { [regexp {^(\s*values\(")[^"]*("\);.*)$} $line -> head tail] } {
      set key [list $pin $related $type $table]
      if { $table != "" && [dict exists $early $key] } {
        set line "$head[join [lmap value [dict get $early $key] { format %.5f $value }] {, }]$tail"
        incr count
      }
    } elseif { [regexp {^\s*index_1\(} $line] } {
    } elseif { [regexp {^\s*\w+\(} $line] } {
      set table ""
    }
    lappend out_lines $line
  }
  set out [open $early_file w]
  puts -nonewline $out [join $out_lines "\n"]
  close $out
  return $count
}

# the early arrival after the clock edge and the early transition at the
# outputs of the tables, for the loads and clock edge set now, as a dict of
# table key and value
proc view_early_values { tables } {
  set groups {}
  dict for {key table_data} $tables {
    lassign $key pin related type
    dict set groups [list $related $type] $pin 1
  }
  set values {}
  dict for {group pins} $groups {
    lassign $group related type
    set ports [get_ports [dict keys $pins]]
    foreach clock [all_clocks] {
      if { [lsearch -exact [lmap source [get_property $clock sources] { get_full_name $source }] $related] < 0 } {
        continue
      }
      lassign [lmap time [$clock waveform] { sta::time_sta_ui $time }] rise_time fall_time
      set edge_time [expr { $type == "rising_edge" ? $rise_time : $fall_time }]
      set from [expr { $type == "rising_edge" ? "-rise_from" : "-fall_from" }]
      foreach to {-rise_to -fall_to} table {cell_rise cell_fall} {
        set ends [find_timing_paths -path_delay min $from $clock $to $ports -unconstrained \
          -group_path_count [llength $ports] -endpoint_path_count 1]
        foreach end $ends {
          set key [list [get_full_name [$end pin]] $related $type $table]
          set arrival [expr { [sta::time_sta_ui [$end data_arrival_time]] - $edge_time }]
          if { [dict exists $tables $key] && (![dict exists $values $key] || $arrival < [dict get $values $key]) } {
            dict set values $key $arrival
          }
        }
      }
    }
  }
  dict for {key table_data} $tables {
    lassign $key pin related type table
    if { $table in {rise_transition fall_transition} } {
      set edge [lindex [split $table _] 0]
      dict set values $key [get_property [sta::get_port_pin [get_ports $pin]] slew_min_$edge]
    }
  }
  return $values
}

# A tool reads the table linearly between its index points and beyond them,
# while the early arrival is measured at the index points, at zero load and
# halfway between the points (points, a dict of load and value). A chord
# that lies above the measured value halfway lowers both of its ends by twice
# the difference, because over a convex stretch a chord lies at most twice as
# far above the curve anywhere as it does halfway. An extrapolation to zero
# above the value there lowers the first two points by the difference.
# Returns the values and the largest lowering.
proc view_early_table { index points } {
  set value_at {}
  dict for {load value} $points {
    dict set value_at [format %.6f $load] $value
  }
  set values [lmap load $index { dict get $value_at [format %.6f $load] }]
  set count [llength $index]
  set at_zero [dict get $value_at [format %.6f 0]]
  if { $count < 2 } {
    set excess [expr { $count == 0 ? 0.0 : max(0.0, [lindex $values 0] - $at_zero) }]
    return [list [list [expr { $count == 0 ? $at_zero : [lindex $values 0] - $excess }]] $excess]
  }
  set lower [lrepeat $count 0.0]
  for { set i 0 } { $i < $count - 1 } { incr i } {
    set low [lindex $index $i]
    set high [lindex $index [expr { $i + 1 }]]
    set chord [expr { ([lindex $values $i] + [lindex $values $i+1]) / 2.0 }]
    set excess [expr { 2.0 * ($chord - [dict get $value_at [format %.6f [expr { ($low + $high) / 2.0 }]]]) }]
    if { $i == 0 && $low > 0 } {
      set slope [expr { ([lindex $values 1] - [lindex $values 0]) / ($high - $low) }]
      set excess [expr { max($excess, [lindex $values 0] - $slope * $low - $at_zero) }]
    }
    foreach j [list $i [expr { $i + 1 }]] {
      lset lower $j [expr { max([lindex $lower $j], $excess) }]
    }
  }
  set values [lmap value $values amount $lower { expr { $value - $amount } }]
  return [list $values [tcl::mathfunc::max {*}$lower]]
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

# early view, left out where only the late views are read (VIEW_EARLY=0)
if { ![info exists ::env(VIEW_EARLY)] || $::env(VIEW_EARLY) } {
  # early view
  # The input delays are removed, as write_timing_model removes them, so that
  # no path from an input counts as a clock-to-output path.
  foreach derate $sdc_derates {
    set_timing_derate {*}$derate
  }
  unset_input_delay [all_inputs -no_clocks]

  # loads of each output: zero, the index points and halfway between them
  set late_tables [view_output_tables $lib_file]
  if { [dict size $late_tables] == 0 } {
    utl::error FLW 945 "no clock-to-output arc in [file tail $lib_file]"
  }
  set samples {}
  dict for {key table_data} $late_tables {
    set pin [lindex $key 0]
    set index [lindex $table_data 0]
    set loads [list 0 {*}$index]
    foreach low [lrange $index 0 end-1] high [lrange $index 1 end] {
      lappend loads [expr { ($low + $high) / 2.0 }]
    }
    if { [dict exists $samples $pin] } {
      set loads [concat [dict get $samples $pin] $loads]
    }
    dict set samples $pin [lsort -real -unique [lmap load $loads { format %.6f $load }]]
  }

  # each output is loaded on its own port, which holds only on a net of its own
  set block [ord::get_db_block]
  foreach pin [dict keys $samples] {
    if { [llength [[[$block findBTerm $pin] getNet] getBTerms]] > 1 } {
      utl::error FLW 946 "$pin shares its net with another port, so its early arcs cannot be measured alone"
    }
  }

  # A table has no index for the clock pin's edge, so each value is the
  # lowest over the edges that a top may give the clock pins
  # (VIEW_CLOCK_MIN_SLEW to VIEW_CLOCK_MAX_SLEW) and the view's own edge.
  set clock_edges {}
  foreach name {VIEW_CLOCK_MIN_SLEW VIEW_CLOCK_SLEW VIEW_CLOCK_MAX_SLEW} {
    if { [info exists ::env($name)] } {
      lappend clock_edges $::env($name)
    }
  }
  set steps [tcl::mathfunc::max {*}[lmap loads [dict values $samples] { llength $loads }]]
  set points {}
  foreach edge [expr { $clock_edges == {} ? {{}} : $clock_edges }] {
    foreach port [expr { $edge == "" ? {} : $clock_ports }] {
      set_input_transition $edge [get_ports $port]
    }
    for { set step 0 } { $step < $steps } { incr step } {
      dict for {pin loads} $samples {
        if { $step < [llength $loads] } {
          set_load -pin_load [lindex $loads $step] [get_ports $pin]
        }
      }
      dict for {key value} [view_early_values $late_tables] {
        set loads [dict get $samples [lindex $key 0]]
        if { $step >= [llength $loads] } {
          continue
        }
        set load [lindex $loads $step]
        if { ![dict exists $points $key $load] || $value < [dict get $points $key $load] } {
          dict set points $key $load $value
        }
      }
    }
  }

  # The early arrival is not smooth in the load everywhere: on the routed slice
  # of 16214de at SS, the one at dr_data[4] stays at 334.51 ps up to 2.6 fF,
  # steps down to 334.17 ps at 2.7 fF and rises from there, so the table lay
  # 0.33 ps above it between two measured loads. Every early delay is
  # therefore taken 1 ps under the measured table. An early delay above the
  # late view's is held at the late one, which is then below the early arrival
  # too.
  set early_guard 1.0
  set early {}
  set lowering {cell 0.0 transition 0.0}
  set held 0
  set worst {}
  dict for {key table_data} $late_tables {
    lassign $table_data index late_values
    set pin [lindex $key 0]
    if { ![dict exists $points $key] || [dict size [dict get $points $key]] != [llength [dict get $samples $pin]] } {
      utl::error FLW 947 "no early arrival or transition for [lindex $key 3] of $pin at every load"
    }
    lassign [view_early_table $index [dict get $points $key]] values table_lowering
    set kind [expr { [lindex $key 3] in {cell_rise cell_fall} ? "cell" : "transition" }]
    dict set lowering $kind [expr { max([dict get $lowering $kind], $table_lowering) }]
    if { $kind == "cell" } {
      set values [lmap value $values late $late_values {
        set value [expr { $value - $early_guard }]
        if { $value > $late } {
          incr held
          set late
        } else {
          set value
        }
      }]
      foreach value $values late $late_values load [expr { $index == {} ? 0 : $index }] {
        if { $late > 0 && ($worst == {} || $value / $late < [lindex $worst 0]) } {
          set worst [list [expr { $value / $late }] $pin [lindex $key 3] $load]
        }
      }
    }
    dict set early $key $values
  }
  set early_library ${design}_${corner}_early
  set tables [view_write_early $lib_file $view_dir/$early_library.lib $early_library $early]
  if { $tables != [dict size $late_tables] } {
    utl::error FLW 948 "$tables of [dict size $late_tables] clock-to-output tables written into $early_library.lib"
  }
  utl::info FLW 949 [format "%s.lib: %d tables of %d outputs from early arrivals at %d loads and clock edges of %s ps, chords lowered by up to %.2f ps (delays) and %.2f ps (transitions), delays lowered by %.1f ps more, %d values held at the late view's; early against late at least %.4f (%s %s at %s fF)" \
    $early_library $tables [dict size $samples] $steps [join $clock_edges ", "] [dict get $lowering cell] [dict get $lowering transition] $early_guard $held {*}$worst]
}

if { [info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) } {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
