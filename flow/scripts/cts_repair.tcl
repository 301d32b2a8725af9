# memory clock pins onto the nearest leaf of their clock's tree
proc tree_leaves { root } {
  set leaves {}
  set nets [list $root]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net == "NULL" } {
      continue
    }
    set registers 0
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|CLKBUF|HB)} $master] } {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif { [regexp {^SDF|^DFF} $master] } {
        incr registers
      }
    }
    if { $registers } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc pin_point { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

foreach entry $::macro_clock_pins {
  lassign $entry pin root
  set best $root
  set best_distance -1
  lassign [pin_point $pin] x y
  foreach leaf [tree_leaves $root] {
    set driver [$leaf getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    lassign [pin_point $driver] dx dy
    set distance [expr { abs($dx - $x) + abs($dy - $y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  $pin connect $best
  utl::info FLW 952 "[[$pin getInst] getName]/[[$pin getMTerm] getName] on [$best getName]"
}

# port budgets from the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
