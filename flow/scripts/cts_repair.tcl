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

# Each memory gets a leaf buffer of its own beside its clock pin, driven from
# the same net as the nearest register leaf's buffer, so it is clocked at
# about the registers' time. Joined to a register leaf straight, a memory's
# pin and wire slowed that leaf's edge: in the slice's first routed run two
# memories on one leaf gave its flops 74.5 ps of clock slew against 60.
set block [ord::get_db_block]
set memory_leaves 0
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
  set driver [$best getFirstOutput]
  if { $best == $root || $driver == "NULL" || [[$driver getInst] findITerm A] == "NULL" } {
    $pin connect $best
    utl::info FLW 952 "[[$pin getInst] getName]/[[$pin getMTerm] getName] on [$best getName]"
    continue
  }
  set leaf_buffer [$driver getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set master [$leaf_buffer getMaster]
  set name "clkmem_${memory_leaves}_[$root getName]"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  incr memory_leaves
  utl::info FLW 952 "[[$pin getInst] getName]/[[$pin getMTerm] getName] on $name, beside [$leaf_buffer getName]"
}
# register clock pins far from their leaf buffer
if { [info exists ::env(CTS_FAR_SINK_UM)] } {
  source [file dirname [info script]]/cts_far_sinks.tcl
  far_sinks_rehome $::env(CTS_FAR_SINK_UM)
}

# clock nets at the default width and spacing
# The tree builder gives each root net double spacing. In the top's crowded
# egress and ingress register blocks the router spent its last iterations on
# these nets, and after an ECO left hundreds of markers on them.
if { [info exists ::env(CTS_CLOCK_NDR)] && !$::env(CTS_CLOCK_NDR) } {
  set cleared 0
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] != "NULL" } {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  utl::info FLW 973 "$cleared clock nets lose the tree builder's non-default rule"
}

# wires to the hardened blocks' clock pins
if { [info exists ::env(CTS_BLOCK_WIRE_UM)] } {
  source [file dirname [info script]]/cts_block_wires.tcl
}

global_connect
detailed_placement

# delays on the clock trunk
if { [info exists ::env(CTS_TRUNK_CLOCK)] } {
  source [file dirname [info script]]/cts_trunk_balance.tcl
}

# port budgets from the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# hold repair with the kit's hold buffers, which the platform's
# dont-use list bars with every other small cell
if { [info exists ::env(HOLD_REPAIR_CELLS)] } {
  unset_dont_use [get_lib_cells $::env(HOLD_REPAIR_CELLS)]
}
source [file dirname [info script]]/repair_tolerant.tcl
repair_timing_helper
if { [info exists ::env(LONG_NET_FRACTION)] } {
  source [file dirname [info script]]/long_nets.tcl
  repair_long_nets -placement
}
# the block clock wires again, in case a repair lengthened one
if { [info exists ::env(CTS_BLOCK_WIRE_UM)] } {
  block_wires_buffer
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
