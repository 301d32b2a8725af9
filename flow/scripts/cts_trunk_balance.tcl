# Delays on the clock trunk, once the trees below it are built.
#
# Three steps, each by delay buffers ahead of a driver of the trunk
# (cts_trunk.tcl), on placement parasitics. The blocks' clock pins are
# brought to the latest tap's, at the last trunk buffer of each tap. The
# register groups of a tap (the registers behind each clock gate, and the
# ungated ones) are brought to its latest group, at the gate's clock pin or
# at the register driver. Last, the column delay puts the spine's registers
# as far behind the blocks' registers at the slow corner as ahead of them at
# the fast one, so that setup across a block's edge loses at the slow corner
# what hold gains at the fast one. A block's registers are taken at its
# pin's arrival plus the mean of its view's min_clock_tree_path and
# max_clock_tree_path (rise). With CTS_TRUNK_SHARED the column delay is one
# chain at the trunk's centre, and the register groups of all taps are
# balanced together.
# Environment: CTS_BLOCK_VIEWS, CTS_BLOCK_CLOCK_PIN, CTS_TRUNK_DELAY_CELL,
# CTS_TRUNK_SHARED.

proc block_insertion_ps { lib_file clock_pin } {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first "pin(\"$clock_pin\")" $text]
  if { $start < 0 } {
    utl::error FLW 960 "no pin $clock_pin in $lib_file"
  }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $start]
    set rise [string first "cell_rise" $text $at]
    if { $at < 0 || ![regexp -start $rise {values\("([0-9.eE+-]+)"\)} $text -> value] } {
      utl::error FLW 961 "no $kind rise on $clock_pin in $lib_file"
    }
    lappend values $value
  }
  return [expr { ([lindex $values 0] + [lindex $values 1]) / 2.0 }]
}

proc trunk_mean { pins property } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin $property] }]
  }
  return [expr { $sum / max(1, [llength $pins]) }]
}

proc trunk_sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# register clock pins below a net, through buffers, and the clock gates met
proc trunk_tree { net } {
  set registers {}
  set gates {}
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match ICG* $master] } {
        lappend gates $inst
      } elseif { [regexp {^(BUF|CLKBUF|HB)} $master] } {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif { ![[$inst getMaster] isBlock] } {
        lappend registers [trunk_sta_pin $iterm]
      }
    }
  }
  return [list $registers $gates]
}

proc trunk_delay { iterm name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_TRUNK_DELAY_CELL)]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  set feed [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
}

proc trunk_undelay { iterm } {
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  set feed [[$buffer findITerm A] getNet]
  set out [$iterm getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out
  $iterm connect $feed
}

# how far the pins' mean arrivals lie from a target at both corners
proc trunk_error { pins target } {
  lassign $target slow fast
  return [expr { abs($slow - [trunk_mean $pins arrival_max_rise]) + abs($fast - [trunk_mean $pins arrival_min_rise]) }]
}

# Delay buffers go ahead of an input while each brings the pins' mean
# arrivals nearer the target, late at the slow corner and early at the fast
# one. A delay buffer and a clock tree scale differently between the corners,
# so a balance at the slow corner alone left whole groups 50 ps apart at the
# fast one. The count kept is returned.
proc trunk_pad { iterm pins target name } {
  set count 0
  set error [trunk_error $pins $target]
  while { $count < 24 } {
    trunk_delay $iterm "${name}_$count"
    estimate_parasitics -placement
    set next [trunk_error $pins $target]
    if { $next >= $error } {
      trunk_undelay $iterm
      estimate_parasitics -placement
      break
    }
    incr count
    set error $next
  }
  return $count
}

set block [ord::get_db_block]
set shared [expr { [info exists ::env(CTS_TRUNK_SHARED)] && $::env(CTS_TRUNK_SHARED) }]
lassign $::env(CTS_BLOCK_VIEWS) slow_view fast_view
set insertion_slow [block_insertion_ps $slow_view $::env(CTS_BLOCK_CLOCK_PIN)]
set insertion_fast [block_insertion_ps $fast_view $::env(CTS_BLOCK_CLOCK_PIN)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# columns: block pins, the last trunk buffer, register groups
set columns {}
for { set index 0 } { [$block findInst clkcolumn_${index}] != "NULL" } { incr index } {
  set column [$block findInst clkcolumn_${index}]
  set pins {}
  set index_last 1
  while { [$block findInst clktrunk_${index}_[expr { $index_last + 1 }]] != "NULL" } {
    incr index_last
  }
  set trunk_last [$block findInst clktrunk_${index}_${index_last}]
  foreach iterm [[[$trunk_last findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match clkblock_* [$inst getName]] } {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if { [[[$load getInst] getMaster] isBlock] } {
          lappend pins [trunk_sta_pin $load]
        }
      }
    }
  }
  set groups {}
  set registers_driver [$block findInst clkregs_${index}]
  lassign [trunk_tree [[$registers_driver findITerm Y] getNet]] registers gates
  lappend groups [list [$registers_driver findITerm A] $registers clkregs_${index}]
  set gates_driver [$block findInst clkgates_${index}]
  if { $gates_driver != "NULL" } {
    lassign [trunk_tree [[$gates_driver findITerm Y] getNet]] - gates
  }
  foreach gate $gates {
    lassign [trunk_tree [[$gate findITerm GCLK] getNet]] gated
    if { [llength $gated] } {
      lappend groups [list [$gate findITerm CLK] $gated [$gate getName]]
    }
  }
  lappend columns [list $index $trunk_last $pins $groups $column]
}

# block pins to the latest column's
set latest {}
foreach column $columns {
  set pins [lindex $column 2]
  if { $latest == {} || [trunk_mean $pins arrival_max_rise] > [lindex $latest 0] } {
    set latest [list [trunk_mean $pins arrival_max_rise] [trunk_mean $pins arrival_min_rise]]
  }
}
foreach column $columns {
  lassign $column index trunk_last pins
  set before [trunk_mean $pins arrival_max_rise]
  set count [trunk_pad [$trunk_last findITerm A] $pins $latest clkpad_tap_${index}]
  utl::info FLW 1016 [format "trunk balance: tap %d block pins from %.1f to %.1f ps at the slow corner (latest %.1f), %.1f ps at the fast one (%.1f), %d delay buffers" \
    $index $before [trunk_mean $pins arrival_max_rise] [lindex $latest 0] [trunk_mean $pins arrival_min_rise] [lindex $latest 1] $count]
}

# register groups to the latest group of their column, or of all columns
proc trunk_groups_balance { groups } {
  set latest {}
  foreach group $groups {
    set pins [lindex $group 1]
    if { $latest == {} || [trunk_mean $pins arrival_max_rise] > [lindex $latest 0] } {
      set latest [list [trunk_mean $pins arrival_max_rise] [trunk_mean $pins arrival_min_rise]]
    }
  }
  foreach group $groups {
    lassign $group input pins name
    set before [list [trunk_mean $pins arrival_max_rise] [trunk_mean $pins arrival_min_rise]]
    set count [trunk_pad $input $pins $latest clkpad_[regsub -all {[^A-Za-z0-9]+} $name _]]
    if { $count } {
      utl::info FLW 1017 [format "trunk balance: %s, %d registers from %.1f to %.1f ps at the slow corner (latest %.1f), %.1f to %.1f ps at the fast one (%.1f), %d delay buffers" \
        $name [llength $pins] [lindex $before 0] [trunk_mean $pins arrival_max_rise] [lindex $latest 0] \
        [lindex $before 1] [trunk_mean $pins arrival_min_rise] [lindex $latest 1] $count]
    }
  }
}
if { $shared } {
  set all_groups {}
  foreach column $columns {
    lappend all_groups {*}[lindex $column 3]
  }
  trunk_groups_balance $all_groups
} else {
  foreach column $columns {
    trunk_groups_balance [lindex $column 3]
  }
}

# the spine's registers against the blocks' registers
proc trunk_lateness { columns insertion_slow insertion_fast } {
  set pins {}
  set registers {}
  foreach column $columns {
    lappend pins {*}[lindex $column 2]
    foreach group [lindex $column 3] {
      lappend registers {*}[lindex $group 1]
    }
  }
  set slow [expr { [trunk_mean $registers arrival_max_rise] - [trunk_mean $pins arrival_max_rise] - $insertion_slow }]
  set fast [expr { [trunk_mean $registers arrival_min_rise] - [trunk_mean $pins arrival_min_rise] - $insertion_fast }]
  return [list $slow $fast]
}
if { $shared } {
  set delay_sets [list [list [[$block findInst clktrunk_late] findITerm A] $columns late]]
} else {
  set delay_sets {}
  foreach column $columns {
    lappend delay_sets [list [[lindex $column 4] findITerm A] [list $column] [lindex $column 0]]
  }
}
foreach delay_set $delay_sets {
  lassign $delay_set input set_columns name
  lassign [trunk_lateness $set_columns $insertion_slow $insertion_fast] slow fast
  set count 0
  while { $slow + $fast < 0 && $count < 40 } {
    trunk_delay $input clkdelay_${name}_$count
    incr count
    estimate_parasitics -placement
    lassign [trunk_lateness $set_columns $insertion_slow $insertion_fast] slow_next fast_next
    # keep the buffer that brings the sum nearer zero
    if { $slow_next + $fast_next > 0 && $slow_next + $fast_next > -($slow + $fast) } {
      trunk_undelay $input
      incr count -1
      estimate_parasitics -placement
      break
    }
    set slow $slow_next
    set fast $fast_next
  }
  lassign [trunk_lateness $set_columns $insertion_slow $insertion_fast] slow fast
  utl::info FLW 1018 [format "trunk balance: column delay %s, %d buffers; spine registers %.1f ps after the blocks' at the slow corner, %.1f ps at the fast one" \
    $name $count $slow $fast]
}

global_connect
detailed_placement
estimate_parasitics -placement
set pins {}
set registers {}
foreach column $columns {
  lappend pins {*}[lindex $column 2]
  foreach group [lindex $column 3] {
    lappend registers {*}[lindex $group 1]
  }
}
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
  set pin_values [lmap pin $pins { get_property $pin $property }]
  set register_values [lmap pin $registers { get_property $pin $property }]
  utl::info FLW 1019 [format "trunk balance, %s: block pins %.1f to %.1f ps, %d spine registers %.1f to %.1f ps, mean %.1f" \
    $corner [tcl::mathfunc::min {*}$pin_values] [tcl::mathfunc::max {*}$pin_values] [llength $registers] \
    [tcl::mathfunc::min {*}$register_values] [tcl::mathfunc::max {*}$register_values] [trunk_mean $registers $property]]
}
