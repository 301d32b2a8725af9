# Flat timing across the hierarchy in OpenSTA: the top's final netlist with
# every slice copy linked in from the slice's own netlist, each level's
# extracted parasitics, and one corner and one mode per session.
#
# A session (FLAT_MODE set) appends one row to FLAT_ROWS. Environment:
# FLAT_CORNER, FLAT_LIBS, FLAT_TOP_NETLIST, FLAT_SLICE_NETLIST, FLAT_TOP_SPEF,
# FLAT_SLICE_SPEF, FLAT_MODE, FLAT_SDC, FLAT_CLOCKS (propagated or ideal) and
# FLAT_REPORT_DIR.
#
# The table (FLAT_MODE unset) reads FLAT_ROWS and each level's report.json
# (FLAT_TOP_JSON, FLAT_SLICE_JSON), and fails on a negative flat slack.

proc ns { seconds } {
  return [format %.4f [expr { $seconds * 1e9 }]]
}

# hierarchical figure from a report.json, or a dash
proc level_figure { json name } {
  if { ![file readable $json] } {
    return -
  }
  set file [open $json]
  set text [read $file]
  close $file
  if { [regexp "\"$name\": *(-?\[0-9.eE+-\]+)" $text -> value] } {
    return [format %.4f $value]
  }
  return -
}

if { [info exists ::env(FLAT_MODE)] && $::env(FLAT_MODE) != "" } {
  set corner $::env(FLAT_CORNER)
  set mode $::env(FLAT_MODE)

  suppress_msg 1212
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }

  # The top's netlist names gse_slice without defining it; the slice's
  # netlist brings the module.
  read_verilog $::env(FLAT_TOP_NETLIST)
  read_verilog $::env(FLAT_SLICE_NETLIST)
  link_design gse

  set slices [get_cells -filter "ref_name == gse_slice" *]
  if { [llength $slices] == 0 } {
    puts "FLAT FAIL: no gse_slice instance in $::env(FLAT_TOP_NETLIST)"
    exit 1
  }

  # parasitics
  # The slice's file names its nets from the slice's own top, so it is read
  # once for every copy, below that copy's instance.
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
  }

  # constraints as sign-off reads them
  set ::clock_tree_built 1
  set ::SIGNOFF_CORNER $corner
  set ::SIGNOFF_MODE $mode
  foreach sdc $::env(FLAT_SDC) {
    source $sdc
  }
  # Ideal clocks serve only a database without a clock tree.
  if { $::env(FLAT_CLOCKS) == "propagated" } {
    foreach clock [all_clocks] {
      if { ![$clock is_virtual] } {
        set_propagated_clock $clock
      }
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  # annotation
  sta::with_output_to_variable annotation { report_parasitic_annotation }
  set unannotated 0
  foreach {match count} [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation] {
    incr unannotated $count
  }

  set row [list $mode $corner]
  foreach side {max min} word {setup hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if { [llength $ends] == 0 } {
      lappend row - none
      continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if { [$end slack] < [$worst slack] } {
        set worst $end
      }
    }
    lappend row [ns [$worst slack]] [get_full_name [$worst pin]]
    report_checks -path_delay $side -group_path_count 20 -digits 4 -fields {slew capacitance} \
      > $::env(FLAT_REPORT_DIR)/${mode}_${corner}_$word.rpt
  }
  lappend row [llength $slices] $unannotated $::env(FLAT_CLOCKS)
  set file [open $::env(FLAT_ROWS) a]
  puts $file [join $row \t]
  close $file
  puts "flat $mode $corner: setup [lindex $row 2] at [lindex $row 3], hold [lindex $row 4] at [lindex $row 5]"
  exit 0
}

# the table
set rows {}
if { [file readable $::env(FLAT_ROWS)] } {
  set file [open $::env(FLAT_ROWS)]
  set rows [split [string trim [read $file]] \n]
  close $file
}
set failures 0
set seen {}
puts [format "%-6s %-6s %10s %10s %10s %10s %10s %10s" mode corner setup top slice hold top slice]
foreach row $rows {
  lassign [split $row \t] mode corner setup setup_end hold hold_end slices unannotated
  lappend seen "$mode $corner"
  set cells [list $setup]
  foreach json [list $::env(FLAT_TOP_JSON) $::env(FLAT_SLICE_JSON)] {
    lappend cells [level_figure $json setup_slack_${mode}_${corner}_ns]
  }
  lappend cells $hold
  foreach json [list $::env(FLAT_TOP_JSON) $::env(FLAT_SLICE_JSON)] {
    lappend cells [level_figure $json hold_slack_${mode}_${corner}_ns]
  }
  puts [format "%-6s %-6s %10s %10s %10s %10s %10s %10s" $mode $corner {*}$cells]
  foreach value [list $setup $hold] end [list $setup_end $hold_end] word {setup hold} {
    if { $value == "-" } {
      puts "FLAT FAIL: $mode $corner times no $word path"
      incr failures
    } elseif { $value < 0 } {
      puts "FLAT FAIL: $mode $corner $word slack $value ns at $end"
      incr failures
    }
  }
  if { $unannotated > 0 } {
    puts "note: $mode $corner has $unannotated drivers without parasitics"
  }
}
foreach mode $::env(FLAT_MODES) {
  foreach corner $::env(FLAT_CORNERS) {
    if { "$mode $corner" ni $seen } {
      puts "FLAT FAIL: no result for $mode $corner"
      incr failures
    }
  }
}
if { $failures > 0 } {
  puts "FLAT TIMING FAIL: $failures items"
  exit 1
}
puts "FLAT TIMING PASS: [llength $rows] sessions, slack in ns"
