# Clock trunk of a top that holds hardened blocks.
#
# Left to itself, the tree builder gives the blocks' clock pins a macro tree
# that parts from the register tree at the clock root, so launch and capture
# across a block's edge share nothing but the root, and on-chip variation
# counts on the whole insertion delay of both sides. Here a trunk of strong
# buffers runs from the clock port along the middle of the spine to one tap
# for each column of blocks. Each tap drives the clock pins of its column's
# blocks through a driver beside each pin, and a column buffer that feeds the
# spine's registers and clock gates of that column. The tree builder then
# builds only the trees below the column buffers, the gates and the other
# clocks (-clk_nets). The delay that the spine's registers need to meet the
# blocks' registers is set after the tree is built (cts_trunk_balance.tcl):
# ahead of each column buffer, or with CTS_TRUNK_SHARED = 1 once at the
# trunk's centre, ahead of a second, late trunk to the column buffers.
# Environment: CTS_TRUNK_CLOCK (the clock port), CTS_TRUNK_CELL,
# CTS_TRUNK_UM (longest wire between trunk buffers), CTS_BLOCK_CLOCK_PIN,
# CTS_TRUNK_SHARED.

proc trunk_buffer { name x y input_net } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_TRUNK_CELL)]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr { int($x - [$master getWidth] / 2) }] [expr { int($y - [$master getHeight] / 2) }]
  $inst setPlacementStatus PLACED
  return $net
}

# buffers from one point to another at most CTS_TRUNK_UM apart, the last one
# at the end point; the net that the last one drives
proc trunk_chain { net from to name } {
  lassign $from x0 y0
  lassign $to x1 y1
  set step [ord::microns_to_dbu $::env(CTS_TRUNK_UM)]
  set distance [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set count [expr { max(1, int(ceil(double($distance) / $step))) }]
  for { set index 1 } { $index <= $count } { incr index } {
    set x [expr { $x0 + ($x1 - $x0) * $index / double($count) }]
    set y [expr { $y0 + ($y1 - $y0) * $index / double($count) }]
    set net [trunk_buffer "${name}_$index" $x $y $net]
  }
  return $net
}

proc trunk_center { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm $::env(CTS_TRUNK_CLOCK)]
if { $port == "NULL" || [$port getNet] == "NULL" } {
  utl::error FLW 1010 "no clock port $::env(CTS_TRUNK_CLOCK) with a net"
}
set root_net [$port getNet]
lassign [trunk_center [lindex [$port getBPins] 0]] port_x port_y

# the blocks' clock pins by column, and the spine between the rows
set die_y [expr { ([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2 }]
set columns [dict create]
set spine_low 0
set spine_high [[$block getDieArea] yMax]
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if { ![[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] != $::env(CTS_BLOCK_CLOCK_PIN) } {
    continue
  }
  lassign [trunk_center $iterm] x y
  dict lappend columns $x $iterm
  set box [$inst getBBox]
  if { [$box yMin] < $die_y } {
    set spine_low [expr { max($spine_low, [$box yMax]) }]
  } else {
    set spine_high [expr { min($spine_high, [$box yMin]) }]
  }
}
if { [dict size $columns] == 0 } {
  utl::error FLW 1011 "no block clock pin on [$root_net getName]"
}
set column_x [lsort -integer [dict keys $columns]]
set middle_y [expr { ($spine_low + $spine_high) / 2 }]
utl::info FLW 1012 [format "clock trunk: %d columns of block pins at x %s um, spine %.2f to %.2f um" \
  [llength $column_x] [lmap x $column_x { format %.2f [expr { $x / double($dbu) }] }] \
  [expr { $spine_low / double($dbu) }] [expr { $spine_high / double($dbu) }]]

# Taps, one for each column, but the middle column of an odd count has two,
# one for each of its pins, so that the west and the east half of the trunk
# each carry the same number of taps.
set taps {}
set count [llength $column_x]
foreach x $column_x {
  set pins [dict get $columns $x]
  if { $count % 2 == 1 && $x == [lindex $column_x [expr { $count / 2 }]] && [llength $pins] == 2 } {
    set pins [lsort -command { apply {{a b} { expr { [lindex [trunk_center $a] 1] < [lindex [trunk_center $b] 1] ? 1 : -1 }}} } $pins]
    lappend taps [list $x [lrange $pins 0 0]] [list $x [lrange $pins 1 1]]
  } else {
    lappend taps [list $x $pins]
  }
}
set half [expr { [llength $taps] / 2 }]

# register and gate clock pins by tap, split half way between taps; the two
# taps of one column split at its pins
set bounds {}
foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
  lappend bounds [expr { ([lindex $left 0] + [lindex $right 0]) / 2 }]
}
# A clock gate stands where global placement put it, between its enable logic
# and its registers, and its registers may since have moved beside their
# pins (port_registers.tcl): in a build of 9a4148b the ingress entry gate
# stood at x 225 um with its 566 registers by the west pins, and the tree
# below it reached them at 675 to 724 ps at SS against 529 to 563 ps for the
# east column's registers. Each gate moves to the centre of the clock pins
# that it drives, where its tree is short, and joins the tap of that place;
# the placer's legalisation after the tree settles it.
proc gate_sink_center { inst } {
  set out [$inst findITerm GCLK]
  if { $out == "NULL" || [$out getNet] == "NULL" } {
    return {}
  }
  set count 0
  set sx 0
  set sy 0
  foreach iterm [[$out getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [trunk_center [$iterm getInst]] x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
    incr count
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $sx / $count }] [expr { $sy / $count }] $count]
}

set sinks [dict create]
set gates [dict create]
set moved_gates 0
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set center [gate_sink_center $inst]
    if { [llength $center] } {
      lassign $center gx gy
      lassign [trunk_center $inst] x y
      set master [$inst getMaster]
      $inst setLocation [expr { int($gx - [$master getWidth] / 2) }] [expr { int($gy - [$master getHeight] / 2) }]
      $inst setPlacementStatus PLACED
      if { abs($gx - $x) + abs($gy - $y) > [ord::microns_to_dbu 20] } {
        utl::info FLW 1009 [format "clock trunk: gate %s moved %.1f um to the centre of its %d clock pins" \
          [$inst getName] [expr { (abs($gx - $x) + abs($gy - $y)) / double($dbu) }] [lindex $center 2]]
        incr moved_gates
      }
    }
  }
}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] || ![$iterm isInputSignal] } {
    continue
  }
  set x [lindex [trunk_center $inst] 0]
  set tap 0
  foreach bound $bounds {
    if { $x > $bound } {
      incr tap
    }
  }
  if { [string match ICG* [[$inst getMaster] getName]] } {
    dict lappend gates $tap $iterm
  } else {
    dict lappend sinks $tap $iterm
  }
}

# root buffer where the port's wire enters the spine, and the trunk's centre
# on the spine's middle line above it
set root_y [expr { $port_y < $middle_y ? $spine_low + [ord::microns_to_dbu 1.0] : $spine_high - [ord::microns_to_dbu 1.0] }]
set root [trunk_buffer clktrunk_root $port_x $root_y $root_net]
set center [trunk_chain $root [list $port_x $root_y] [list $port_x $middle_y] clktrunk_center]

# Each half of the trunk runs from the centre to a node half way between its
# outer taps, and from there to each of its taps, so that every tap lies at
# the same number of buffers and about the same wire from the centre. Each
# block pin gets a driver beside it. The column buffer stands at the tap.
set shared [expr { [info exists ::env(CTS_TRUNK_SHARED)] && $::env(CTS_TRUNK_SHARED) }]
if { $shared } {
  set late_center [trunk_buffer clktrunk_late $port_x $middle_y $center]
}
set clock_nets {}
set index 0
foreach side {west east} first [list 0 $half] last [list [expr { $half - 1 }] [expr { [llength $taps] - 1 }]] {
  set node_x [expr { ([lindex $taps $first 0] + [lindex $taps $last 0]) / 2 }]
  set node [trunk_chain $center [list $port_x $middle_y] [list $node_x $middle_y] clktrunk_$side]
  if { $shared } {
    set late_node [trunk_chain $late_center [list $port_x $middle_y] [list $node_x $middle_y] clktrunk_late_$side]
  }
  foreach entry [lrange $taps $first $last] {
    lassign $entry x pins
    set tap [trunk_chain $node [list $node_x $middle_y] [list $x $middle_y] clktrunk_${index}]
    foreach pin $pins {
      lassign [trunk_center $pin] pin_x pin_y
      set offset [expr { $pin_y < $middle_y ? [ord::microns_to_dbu 2.0] : -[ord::microns_to_dbu 2.0] }]
      set block_name [[$pin getInst] getName]
      regsub -all {[^A-Za-z0-9]+} $block_name _ block_name
      set pin_net [trunk_buffer clkblock_[string trim $block_name _] $pin_x [expr { $pin_y + $offset }] $tap]
      $pin disconnect
      $pin connect $pin_net
    }
    if { $shared } {
      set column_feed [trunk_chain $late_node [list $node_x $middle_y] [list $x $middle_y] clktrunk_late_${index}]
    } else {
      set column_feed $tap
    }
    set column_net [trunk_buffer clkcolumn_${index} $x $middle_y $column_feed]

    # registers and gates on drivers of their own, so that each can be delayed
    set registers [expr { [dict exists $sinks $index] ? [dict get $sinks $index] : {} }]
    set register_net [trunk_buffer clkregs_${index} $x $middle_y $column_net]
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $register_net
    }
    lappend clock_nets [$register_net getName]
    set tap_gates [expr { [dict exists $gates $index] ? [dict get $gates $index] : {} }]
    if { [llength $tap_gates] } {
      set gate_net [trunk_buffer clkgates_${index} $x $middle_y $column_net]
      foreach iterm $tap_gates {
        $iterm disconnect
        $iterm connect $gate_net
      }
      lappend clock_nets [$gate_net getName]
    }
    utl::info FLW 1013 [format "clock trunk: tap %d at x %.2f um, %d block pins, %d registers, %d clock gates" \
      $index [expr { $x / double($dbu) }] [llength $pins] [llength $registers] [llength $tap_gates]]
    incr index
  }
}
set left [llength [$root_net getITerms]]
if { $left != 1 } {
  utl::error FLW 1014 "clock trunk: $left pins left on [$root_net getName], where only the root buffer should be"
}

# the gated nets and the other clocks get trees of the tree builder's own
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set net [[$inst findITerm GCLK] getNet]
    if { $net != "NULL" } {
      lappend clock_nets [$net getName]
    }
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if { $bterm != "NULL" && $bterm != $port && [$bterm getNet] != "NULL" } {
      lappend clock_nets [[$bterm getNet] getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $clock_nets]]
utl::info FLW 1015 "clock trunk: the tree builder builds [llength $clock_nets] nets"
