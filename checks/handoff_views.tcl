set level $::env(LEVEL)
set view_dir $::env(VIEW_DIR)
set part $::env(HANDOFF_PART)
set failures 0

# Runs the reads of one view and prints its verdict. A view fails on a Tcl
# error, on any warning or error that the tools print meanwhile, and on each
# problem that the body returns as a list. A review script can then judge the
# printed text, which it finds in messages.
proc view_check { view body {review {}} } {
  global level failures messages
  utl::teeStringBegin
  set code [catch { uplevel 1 $body } problems]
  set messages [utl::teeStringEnd]
  if { $code == 0 && $review != "" } {
    set code [catch { uplevel 1 $review } reviewed]
    set problems [expr { $code == 1 ? $reviewed : [concat $problems $reviewed] }]
  }
  if { $code == 1 } {
    set problems [list [lindex [split $problems "\n"] 0]]
  }
  set printed [regexp -all -inline -line {^(?:\[(?:WARNING|ERROR|CRITICAL) |(?:Warning|Error): ).*$} $messages]
  set problems [concat $printed $problems]
  if { [llength $problems] == 0 } {
    puts "HANDOFF PASS $level $view"
    return 1
  }
  incr failures
  set more [expr { [llength $problems] > 1 ? " (and [expr { [llength $problems] - 1 }] more)" : "" }]
  puts "HANDOFF FAIL $level $view: [lindex $problems 0]$more"
  return 0
}

proc view_file { name } {
  global view_dir
  set path [file join $view_dir $name]
  if { ![file exists $path] || [file size $path] == 0 } {
    error "missing or empty $path"
  }
  return $path
}

# kit and slice views that the level links against
suppress_message STA 1212
suppress_message ODB 394
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
foreach library $::env(KIT_LIBS) {
  read_liberty $library
}

# netlist
# The final netlist is the reference for the ports. Each session links it, and
# only the first reports it as a view.
set netlist_reads {
  read_verilog [view_file $level.v]
  link_design $level
}
set linked 0
if { $part == "views" } {
  set linked [view_check netlist [string cat $netlist_reads {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict incr masters [[$inst getMaster] getName]
    }
    set unmapped {}
    dict for {master count} $masters {
      if { [sta::find_liberty_cell $master] == "NULL" } {
        lappend unmapped "$count instances of $master have no Liberty cell"
      }
    }
    set unmapped
  }]]
}
set ports {}
if { $linked } {
  foreach bterm [[ord::get_db_block] getBTerms] {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
}

# Compares a view's signal pins, a dict of name and direction, with the
# netlist's ports. The timing model lists the supplies as plain inputs, so the
# abstract's supply pins are let through.
proc pin_problems { pins {supplies {}} } {
  global ports linked
  if { !$linked } {
    return [list "no linked netlist to compare the pins with"]
  }
  set problems {}
  dict for {name direction} $ports {
    if { ![dict exists $pins $name] } {
      lappend problems "port $name has no pin"
    } elseif { [dict get $pins $name] != $direction } {
      lappend problems "pin $name is [dict get $pins $name], the port $direction"
    }
  }
  dict for {name direction} $pins {
    if { ![dict exists $ports $name] && $name ni $supplies } {
      lappend problems "pin $name is not a port of the netlist"
    }
  }
  return $problems
}

# the tables of a Liberty file as written by the timing model, as a dict of
# {pin related_pin timing_type table} and {index values}
proc liberty_tables { path } {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set tables {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set index {}
  foreach line $lines {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      set type ""
    } elseif { [regexp {^\s*timing\(\)} $line] } {
      set related ""
      set type ""
    } elseif { [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related] } {
    } elseif { [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type] } {
    } elseif { [regexp {^\s*index_1\("([^"]*)"\);} $line -> numbers] } {
      set index [lmap number [split $numbers ","] { string trim $number }]
    } elseif { [regexp {^\s*values\(} $line] } {
      if { ![regexp {^\s*values\("([^"]*)"\);\s*$} $line -> numbers] } {
        error "[file tail $path]: unread table line: [string trim $line]"
      }
      dict set tables [list $pin $related $type $table] [list $index [lmap number [split $numbers ","] { string trim $number }]]
    } elseif { [regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table] } {
      set index {}
    }
  }
  return $tables
}

# Compares an early view's tables with the late view's of the same corner.
proc early_problems { late early } {
  set problems {}
  set clocked 0
  dict for {key table} $late {
    if { ![dict exists $early $key] } {
      lappend problems "no early table for $key"
    }
    if { [lindex $key 2] in {rising_edge falling_edge} } {
      incr clocked
    }
  }
  if { $clocked == 0 } {
    lappend problems "no clock-to-output table in the late view to compare with"
  }
  dict for {key table} $early {
    if { ![dict exists $late $key] } {
      lappend problems "table $key is not in the late view"
      continue
    }
    lassign $table index values
    lassign [dict get $late $key] late_index late_values
    lassign $key pin related type name
    if { [llength $index] != [llength $late_index] || [llength $values] != [llength $late_values] } {
      lappend problems "$name of $pin is not the late view's size"
      continue
    }
    foreach point $index late_point $late_index {
      if { abs($point - $late_point) > 1e-5 } {
        lappend problems "$name of $pin has another index than the late view's"
        break
      }
    }
    if { $type ni {rising_edge falling_edge} } {
      if { $values != $late_values } {
        lappend problems "$type $name of $pin differs from the late view's"
      }
    } elseif { $name in {cell_rise cell_fall} } {
      foreach value $values late_value $late_values load [expr { $index == {} ? 0 : $index }] {
        if { $value > $late_value + 1e-5 } {
          lappend problems "$name of $pin from $related, $value ps at $load fF, is over the late view's $late_value ps"
        }
      }
    }
  }
  return $problems
}

if { $part == "views" } {
  # abstract
  set outline {}
  set supplies {}
  view_check lef {
    read_lef [view_file $level.lef]
    set master [[ord::get_db] findMaster $level]
    if { $master == "NULL" } {
      error "no macro $level"
    }
    set problems {}
    if { [$master getType] != "BLOCK" } {
      lappend problems "macro class [$master getType], not BLOCK"
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set outline [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
    set pins {}
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {POWER GROUND} } {
        lappend supplies [$mterm getName]
        continue
      }
      dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
      if { [llength [$mterm getMPins]] == 0 } {
        lappend problems "pin [$mterm getName] has no shape"
      }
    }
    concat $problems [pin_problems $pins]
  }

  # layout
  # Only the flow's empty macro cells (GDS_ALLOW_EMPTY) may stay without
  # content, and the outline must be the abstract's.
  view_check gds {
    set report [exec klayout -b -zz -r [file join [file dirname [info script]] handoff_gds.py] -rd gds=[view_file $level.gds]]
    set problems {}
    set tops [regexp -all -inline -line {^top .*$} $report]
    if { [llength $tops] != 1 || [lindex $tops 0 1] != $level } {
      lappend problems "top cells [lmap top $tops { lindex $top 1 }], not $level alone"
    } elseif { [llength $outline] == 2 } {
      lassign [lrange [lindex $tops 0] 2 5] x0 y0 x1 y1
      if { abs($x0) > 0.0005 || abs($y0) > 0.0005 || abs($x1 - [lindex $outline 0]) > 0.0005 || abs($y1 - [lindex $outline 1]) > 0.0005 } {
        lappend problems "outline $x0 $y0 $x1 $y1 against the abstract's [lindex $outline 0] by [lindex $outline 1]"
      }
    } else {
      lappend problems "no abstract outline to compare with"
    }
    foreach line [regexp -all -inline -line {^empty .*$} $report] {
      if { ![regexp "^($::env(GDS_ALLOW_EMPTY))\$" [lindex $line 1]] } {
        lappend problems "cell [lindex $line 1] is empty"
      }
    }
    set problems
  }

  # timing views
  foreach corner {slow typical fast} {
    view_check liberty_$corner {
      read_liberty [view_file ${level}_$corner.lib]
      set library [sta::find_liberty ${level}_$corner]
      if { $library == "NULL" || [$library find_liberty_cell $level] == "NULL" } {
        error "no library ${level}_$corner with a cell $level"
      }
      set pins {}
      foreach pin [get_lib_pins ${level}_$corner/$level/*] {
        if { ![$pin is_bus] && ![$pin is_bundle] && ![$pin is_pwr_gnd] } {
          dict set pins [get_name $pin] [get_property $pin direction]
        }
      }
      pin_problems $pins $supplies
    }
  }

  # early timing views
  # An early view holds the late view's pins and every group of it, its
  # clock-to-output tables on the same index with no value above the late
  # one, and every other table, the hold constraints among them, as the late
  # view has it.
  foreach corner {slow typical fast} {
    view_check liberty_${corner}_early {
      set early_name ${level}_${corner}_early
      read_liberty [view_file $early_name.lib]
      set library [sta::find_liberty $early_name]
      if { $library == "NULL" || [$library find_liberty_cell $level] == "NULL" } {
        error "no library $early_name with a cell $level"
      }
      if { [sta::find_liberty ${level}_$corner] == "NULL" } {
        error "no late view ${level}_$corner to compare with"
      }
      set pins {}
      foreach pin [get_lib_pins $early_name/$level/*] {
        if { ![$pin is_bus] && ![$pin is_bundle] && ![$pin is_pwr_gnd] } {
          dict set pins [get_name $pin] [get_property $pin direction]
        }
      }
      set problems [pin_problems $pins $supplies]
      set late_pins {}
      foreach pin [get_lib_pins ${level}_$corner/$level/*] {
        if { ![$pin is_bus] && ![$pin is_bundle] && ![$pin is_pwr_gnd] } {
          dict set late_pins [get_name $pin] [get_property $pin direction]
        }
      }
      dict for {name direction} $late_pins {
        if { ![dict exists $pins $name] || [dict get $pins $name] != $direction } {
          lappend problems "pin $name of the late view differs or is missing"
        }
      }
      dict for {name direction} $pins {
        if { ![dict exists $late_pins $name] } {
          lappend problems "pin $name is not in the late view"
        }
      }
      concat $problems [early_problems [liberty_tables [view_file ${level}_$corner.lib]] [liberty_tables [view_file $early_name.lib]]]
    }
  }
} elseif { [regexp {^spef_(.*)$} $part -> corner] } {
  # parasitics
  # A driver that is not annotated must have no load, like an unread input
  # or the spare output of a clock load cell.
  view_check spef_$corner [string cat $netlist_reads {
    set spef [view_file ${level}_$corner.spef]
    set file [open $spef]
    set header [read $file 4096]
    close $file
    if { ![regexp -line {^\*DESIGN\s+"?([^"\s]+)} $header -> design] || $design != $level } {
      error "no *DESIGN $level in the header"
    }
    read_spef $spef
    report_parasitic_annotation -report_unannotated
    list
  }] {
    set problems {}
    if { ![regexp {Found (\d+) partially unannotated drivers} $messages -> partial] } {
      error "no annotation report"
    }
    if { $partial != 0 } {
      lappend problems "$partial drivers partly annotated"
    }
    set listing [lindex [regexp -inline {Found \d+ unannotated drivers\.\n(.*?)Found} $messages] 1]
    foreach name [split [string trim $listing] "\n"] {
      set name [string trim $name]
      set driver [get_pins -quiet $name]
      if { $driver == "" && [get_ports -quiet $name] != "" } {
        set driver [sta::get_port_pin [get_ports $name]]
      }
      if { $driver == "" } {
        lappend problems "unannotated driver $name not found"
        continue
      }
      set loads 0
      set connected [$driver connected_pin_iterator]
      while { [$connected has_next] } {
        set pin [$connected next]
        if { $pin != $driver && [$pin is_load] } {
          incr loads
        }
      }
      $connected finish
      if { $loads > 0 } {
        lappend problems "driver $name has $loads loads and no parasitics"
      }
    }
    set problems
  }
} elseif { [regexp {^sdc_(.*)$} $part -> mode] } {
  # One mode a session, so that no clock or variable of another mode can
  # stand in for a missing one. The constraints must stand alone, without a
  # file that they source.
  view_check sdc_$mode [string cat $netlist_reads {
    set sdc [view_file ${level}_$mode.sdc]
    set file [open $sdc]
    set text [read $file]
    close $file
    if { [regexp -line {^\s*source\M.*$} $text line] } {
      error "$sdc reads another file: $line"
    }
    read_sdc $sdc
    expr { [llength [all_clocks]] == 0 ? [list "no clock defined"] : {} }
  }]
} else {
  error "unknown part $part"
}

exit [expr { $failures > 0 }]
