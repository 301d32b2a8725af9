# Flat timing across the hierarchy in OpenSTA: the top's final netlist with
# every slice copy linked in from the slice's own netlist and annotated from
# the slice's own SPEF, one mode and one corner per session.
#
# A session (FLAT_MODE set) writes its result to FLAT_ROWS and its reports to
# FLAT_REPORT_DIR. Environment: FLAT_MODE, FLAT_CORNER, FLAT_LIBS,
# FLAT_TOP_NETLIST, FLAT_SLICE_NETLIST, FLAT_TOP_SPEF, FLAT_SLICE_SPEF,
# FLAT_SDC, FLAT_CLOCKS (propagated or ideal) and FLAT_TOP_EFFECTIVE_SDC, the
# constraints as the top's sign-off run read them in the same mode and corner.
#
# The table (FLAT_MODE unset) reads the result of each of FLAT_MODES and
# FLAT_CORNERS from FLAT_DIR, and each level's report.json (FLAT_TOP_JSON,
# FLAT_SLICE_JSON) for comparison. It prints one verdict for each session and
# one for all, and exits 1 unless every session ran and passed.

proc ns { seconds } {
  return [format %.4f [expr { $seconds * 1e9 }]]
}

proc read_text { path } {
  set file [open $path]
  if { [file extension $path] == ".gz" } {
    zlib push gunzip $file
  }
  set text [read $file]
  close $file
  return $text
}

# Up to count nets of a SPEF file, spread evenly over it, as a list of name
# and total capacitance in farads. Only the netlist's numbered nets (_123_)
# are taken, since those never reach a port and so lie wholly in one file.
proc spef_samples { path count } {
  set file [open $path]
  set unit ""
  set names [dict create]
  set nets {}
  while { [gets $file line] >= 0 } {
    if { [string match {\*C_UNIT *} $line] } {
      lassign $line - value scale
      set unit [expr { $value * [dict get {PF 1e-12 FF 1e-15 NF 1e-9 UF 1e-6} [string toupper $scale]] }]
    } elseif { [regexp {^\*(\d+) (_\d+_)$} $line -> index name] } {
      dict set names $index $name
    } elseif { [regexp {^\*D_NET \*(\d+) (\S+)} $line -> index total] && [dict exists $names $index] } {
      lappend nets [dict get $names $index] $total
    }
  }
  close $file
  if { $unit == "" } {
    error "no *C_UNIT in $path"
  }
  set step [expr { max(1, [llength $nets] / 2 / $count) }]
  set found {}
  for { set i 0 } { $i < [llength $nets] / 2 && [llength $found] < 2 * $count } { incr i $step } {
    lappend found [lindex $nets [expr { 2 * $i }]] [expr { [lindex $nets [expr { 2 * $i + 1 }]] * $unit }]
  }
  if { [llength $found] == 0 } {
    error "no numbered net in $path"
  }
  return $found
}

if { [info exists ::env(FLAT_MODE)] && $::env(FLAT_MODE) != "" } {
  set mode $::env(FLAT_MODE)
  set corner [expr { [info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "?" }]
  set session "$mode $corner"

  proc stop { text } {
    global session
    puts "FLAT FAIL $session: $text"
    exit 1
  }

  # inputs
  foreach name {FLAT_CORNER FLAT_LIBS FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF
                FLAT_SLICE_SPEF FLAT_SDC FLAT_CLOCKS FLAT_TOP_EFFECTIVE_SDC FLAT_REPORT_DIR FLAT_ROWS} {
    if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
      stop "$name is not set"
    }
  }
  foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) \
                  $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF) $::env(FLAT_SDC) $::env(FLAT_TOP_EFFECTIVE_SDC)] {
    if { ![file readable $path] || [file size $path] == 0 } {
      stop "missing or empty input $path"
    }
  }
  set rows {}
  set report_dir $::env(FLAT_REPORT_DIR)
  set prefix $report_dir/${mode}_$corner
  file mkdir $report_dir
  file delete $::env(FLAT_ROWS)

  if { [catch {
    # OpenSTA passes no rising edge through an ICG whose test enable is held
    # at 1, where the condition on its falling clock arc holds. The session
    # reads a copy of the sequential Liberty without that condition, so that
    # the gated registers stay clocked in shift mode.
    set libraries {}
    foreach lib $::env(FLAT_LIBS) {
      if { ![string match *_SEQ_* [file tail $lib]] } {
        lappend libraries $lib
        continue
      }
      set text [read_text $lib]
      set opened [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
                    $text {\1} text]
      if { $opened == 0 } {
        stop "no conditional clock arc of an ICG in $lib"
      }
      file mkdir ${prefix}_liberty
      set copy ${prefix}_liberty/[regsub {\.gz$} [file tail $lib] {}]
      set file [open $copy w]
      puts -nonewline $file $text
      close $file
      lappend libraries $copy
    }

    suppress_msg 1212
    foreach lib $libraries {
      read_liberty $lib
    }
    file delete -force ${prefix}_liberty

    # The top's netlist names gse_slice without defining it; the slice's
    # netlist brings the module.
    read_verilog $::env(FLAT_TOP_NETLIST)
    read_verilog $::env(FLAT_SLICE_NETLIST)
    link_design gse

    set slices [get_cells -filter "ref_name == gse_slice" *]
    if { [llength $slices] == 0 } {
      stop "no gse_slice instance in $::env(FLAT_TOP_NETLIST)"
    }

    # budget reference of the top's own run
    # Sign-off counts the port budgets from the top's register nearest the
    # mean arrival of the top's registers. Here the slices' registers would
    # join the mean, so the top's choice is read from its constraints as read.
    set ::budget_reference [dict create]
    foreach line [split [read_text $::env(FLAT_TOP_EFFECTIVE_SDC)] \n] {
      if { [regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} \
              $line -> - clock pin] } {
        if { [dict exists $::budget_reference $clock] && [dict get $::budget_reference $clock] != $pin } {
          stop "two reference pins of $clock in $::env(FLAT_TOP_EFFECTIVE_SDC)"
        }
        dict set ::budget_reference $clock $pin
      }
    }
    foreach clock {clk ring_clk} {
      if { ![dict exists $::budget_reference $clock] } {
        stop "no reference pin of $clock in $::env(FLAT_TOP_EFFECTIVE_SDC)"
      }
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

    # The slice's memory macros have a typical view only, and the slice's own
    # constraints derate them by 10%. The top's constraints see no macro, so
    # the derate is set here for the copies.
    set memory_macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_32x46}]
    set_timing_derate -cell_delay -early 0.90 $memory_macros
    set_timing_derate -cell_delay -late 1.10 $memory_macros

    # parasitics
    # They are read once, after the constraints, so that set_load reaches the
    # output nets: the budgets come from the top's own run, so no arrival is
    # asked for before. The slice's file names its nets from the slice's own
    # top, so it is read once for every copy, below that copy's instance. A
    # second read_spef -path of the same file adds each copy's capacitance to
    # what the first read gave (seen: 27.2 fF for 13.4 on one slice net).
    read_spef $::env(FLAT_TOP_SPEF)
    foreach slice $slices {
      read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
    }

    # Sample nets of each file, with the total capacitance that the file gives
    # them, against the wire capacitance that the session holds, in every
    # slice copy: a net annotated twice, or not at all, differs.
    set samples 0
    set mismatched {}
    array set no_keys {}
    set scene [sta::parse_scene_or_default no_keys]
    foreach {file paths} [list $::env(FLAT_TOP_SPEF) [list ""] \
                            $::env(FLAT_SLICE_SPEF) [lmap slice $slices { get_full_name $slice }]] {
      foreach {name farads} [spef_samples $file 40] {
        foreach path $paths {
          set name_path [expr { $path == "" ? $name : "$path/$name" }]
          incr samples
          set net [sta::find_net $name_path]
          if { $net == "NULL" } {
            lappend mismatched "$name_path: no such net"
            continue
          }
          set held [$net wire_capacitance $scene max]
          if { abs($held - $farads) > 0.001 * $farads + 1e-19 } {
            lappend mismatched "$name_path: [format %.4f [expr { $held * 1e15 }]] fF held,\
              [format %.4f [expr { $farads * 1e15 }]] fF in [file tail $file]"
          }
        }
      }
    }
    lappend rows [list sample $samples [llength $mismatched] [lindex $mismatched 0]]
    puts "flat $session: $samples sample nets checked against their SPEF, [llength $mismatched] differ"
    foreach line [lrange $mismatched 0 9] {
      puts "flat $session: sample $line"
    }

    # scan multiplexers
    # Case analysis holds every scan flop's SE, but the Liberty also gives SI
    # and D checks without a condition, so OpenSTA would still check the input
    # that the multiplexer does not select. Those checks are disabled, and a
    # flop whose SE is free keeps both.
    set shift_off {}
    set capture_off {}
    set scan_free 0
    foreach flop [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
      switch [sta::pin_sim_logic_value [get_pins -of_objects $flop -filter "lib_pin_name == SE"]] {
        0 { lappend shift_off $flop }
        1 { lappend capture_off $flop }
        default { incr scan_free }
      }
    }
    if { [llength $shift_off] } {
      set_disable_timing -from CLK -to SI $shift_off
    }
    if { [llength $capture_off] } {
      set_disable_timing -from CLK -to D $capture_off
    }
    lappend rows [list scan [llength $shift_off] [llength $capture_off] $scan_free]
    puts "flat $session: scan flops with SE at 0 [llength $shift_off] (SI unchecked),\
          at 1 [llength $capture_off] (D unchecked), free $scan_free"

    # the flat mean, for comparison with the top's own run
    lappend rows [list reference [ns [expr { [mean_clock_arrival clk] * 1e-12 }]] [dict get $::budget_reference clk]]

    # annotation
    # A clock tree's dummy loads drive no net and need no parasitics. Every
    # other driver must have them.
    sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
         || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
      stop "unparsed parasitic annotation report"
    }
    set unconnected 0
    set missing {}
    set section ""
    foreach line [split $annotation \n] {
      if { [regexp {^Found \d+ (partially )?unannotated} $line -> section] } {
        continue
      }
      set name [string trim $line]
      if { $name == "" } {
        continue
      }
      set pin [sta::find_pin $name]
      if { $section == "" && $pin != "NULL" && [$pin net] == "NULL" } {
        incr unconnected
      } else {
        lappend missing $name
      }
    }
    set file [open ${prefix}_unannotated.txt w]
    puts $file [join $missing \n]
    close $file
    set loaded [expr { $unannotated - $unconnected }]
    lappend rows [list annotation $loaded $partial $unconnected [llength $slices]]
    puts "flat $session: $unannotated drivers without parasitics, $unconnected of them on no net,\
          $partial partially annotated"

    # every path group, both checks
    set endpoints [sta::endpoint_count]
    foreach side {max min} check {setup hold} {
      set report ${prefix}_$check.rpt
      file delete $report
      lappend rows [list failing $check [sta::endpoint_violation_count $side]]
      foreach group [lsort [sta::path_group_names]] {
        if { $group == "unconstrained" } {
          continue
        }
        set ends [find_timing_paths -path_delay $side -path_group [list $group] \
                    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if { [llength $ends] == 0 } {
          continue
        }

        # The next search frees these path ends, so their figures are taken
        # first.
        set slack {}
        foreach end $ends {
          if { $slack == {} || [$end slack] < $slack } {
            set slack [$end slack]
            set endpoint [get_full_name [$end pin]]
          }
        }

        set failing 0
        if { $slack < 0 } {
          set file [open ${prefix}_failing.tsv a]
          foreach end [find_timing_paths -path_delay $side -path_group [list $group] -slack_max 0 \
                         -group_path_count $endpoints -endpoint_path_count 1] {
            incr failing
            puts $file [join [list $check $group [ns [$end slack]] [get_full_name [$end pin]]] \t]
          }
          close $file
          if { $failing == 0 } {
            stop "$check $group fails at $endpoint, but no failing endpoint was found"
          }
        }
        lappend rows [list group $check $group [ns $slack] $failing $endpoint]
        puts "flat $session: $check $group worst [ns $slack] ns at $endpoint, $failing failing endpoints"
        report_checks -path_delay $side -path_group [list $group] -format full_clock_expanded \
          -fields {slew capacitance input_pin} -digits 4 >> $report
      }
    }
  } message] } {
    stop "[lindex [split $message \n] 0]"
  }

  lappend rows end
  set file [open $::env(FLAT_ROWS) w]
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file
  exit 0
}

# the table

# hierarchical figure from a report.json, or a dash
proc level_figure { json name } {
  if { ![file readable $json] } {
    return -
  }
  if { [regexp "\"$name\": *(-?\[0-9.eE+-\]+)" [read_text $json] -> value] } {
    return [format %.4f $value]
  }
  return -
}

set failed 0
set sessions 0
puts [format "%-6s %-6s %9s %6s %9s %9s %9s %6s %9s %9s %7s" \
        mode corner setup fail top slice hold fail top slice drivers]
foreach mode $::env(FLAT_MODES) {
  foreach corner $::env(FLAT_CORNERS) {
    incr sessions
    set session "$mode $corner"
    set path $::env(FLAT_DIR)/${mode}_$corner.tsv
    set reasons {}
    set worst(setup) {}
    set worst(hold) {}
    set count(setup) -
    set count(hold) -
    set loaded -
    set reference -
    set reference_pin -
    set ended 0
    set sampled 0
    if { ![file readable $path] } {
      lappend reasons "no result, see ${mode}_$corner.log"
    } else {
      foreach line [split [string trim [read_text $path]] \n] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
          scan {}
          sample {
            lassign $fields - checked differ first
            if { $differ != 0 } {
              lappend reasons "$differ of $checked sample nets hold another capacitance than their SPEF gives, first $first"
            } elseif { $checked == 0 } {
              lappend reasons "no sample net checked against its SPEF"
            }
            set sampled 1
          }
          reference { lassign $fields - reference reference_pin }
          annotation {
            lassign $fields - loaded partial unconnected slices
            if { $loaded != 0 || $partial != 0 } {
              lappend reasons "$loaded drivers without parasitics, $partial partially annotated"
            }
          }
          failing {
            lassign $fields - check number
            set count($check) $number
          }
          group {
            lassign $fields - check group slack number endpoint
            if { $slack < 0 } {
              lappend reasons "$check $group $slack ns at $endpoint, $number failing endpoints"
            }
            if { $worst($check) == "" || $slack < $worst($check) } {
              set worst($check) $slack
            }
          }
          end { set ended 1 }
          default { lappend reasons "unparsed line in ${mode}_$corner.tsv: $line" }
        }
      }
      if { !$sampled } {
        lappend reasons "no sample nets in ${mode}_$corner.tsv"
      }
      if { !$ended } {
        lappend reasons "${mode}_$corner.tsv is incomplete"
      }
      foreach check {setup hold} {
        if { $worst($check) == "" } {
          lappend reasons "no $check path timed"
        }
      }
    }
    set cells {}
    foreach check {setup hold} {
      if { $worst($check) == "" } {
        lappend cells - $count($check)
      } else {
        lappend cells [format %.4f $worst($check)] $count($check)
      }
      foreach json [list $::env(FLAT_TOP_JSON) $::env(FLAT_SLICE_JSON)] {
        lappend cells [level_figure $json ${check}_slack_${mode}_${corner}_ns]
      }
    }
    puts [format "%-6s %-6s %9s %6s %9s %9s %9s %6s %9s %9s %7s" $mode $corner {*}$cells $loaded]
    if { $reference != "-" } {
      puts "  budgets from $reference_pin, as in the top's run; mean clk arrival $reference ns flat,\
            [level_figure $::env(FLAT_TOP_JSON) clock_arrival_clk_${mode}_${corner}_ns] ns in the top's run"
    }
    if { [llength $reasons] } {
      incr failed
      foreach reason $reasons {
        puts "FLAT FAIL $session: $reason"
      }
    } else {
      puts "FLAT PASS $session"
    }
  }
}
if { $sessions == 0 } {
  puts "FLAT TIMING FAIL: no mode or corner given"
  exit 1
}
if { $failed > 0 } {
  puts "FLAT TIMING FAIL: $failed of $sessions sessions, slack in ns"
  exit 1
}
puts "FLAT TIMING PASS: $sessions sessions, slack in ns"
