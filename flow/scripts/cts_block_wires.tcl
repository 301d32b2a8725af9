# Clock wires to the hardened blocks' clock pins, buffered at a length set
# for the clock's slew.
#
# The tree builder hangs each slice's clock pin on a buffer of its macro tree,
# and the six pins stand up to 370 um apart. In the top of the abac8d2 build
# the only buffers on those wires were the long-net repair's, placed for the
# signal slew limit at 120.8 um: the slices' clock pins read 21.5 to 137.7 ps
# of slew (g_slice[5] at 137.7 ps, behind 146 um and 88 um of wire), where
# the slices' timing views assume an edge of the register tree's kind. Flat
# timing then read hold at slice 5's scan inputs 14 ps worse than the top did
# through the views.
#
# Here each block's clock pin gets a driver of its own close by, and every
# stretch of the chain from the tree's shared buffers to the pin that is
# longer than CTS_BLOCK_WIRE_UM gets a buffer of CTS_BLOCK_WIRE_CELL, one at a
# time half way along the line between driver and load, until no stretch is
# longer. Run once the tree is built, before the trunk's delays are set
# (cts_trunk_balance.tcl), and again after the long-net repair.
#
# The cell and the length keep the blocks' latency: on the tree of abac8d2,
# BUFx12 (LVT) every 35 um put slice 5's clock pin 200 ps later at SS (644
# against 444 ps) and spread the six pins over 280 ps against 95, while
# BUFx16f (SLVT) every 80 um moved each pin by -6 to +15 ps.
# Environment: CTS_BLOCK_CLOCK_PIN, CTS_BLOCK_WIRE_UM, CTS_BLOCK_WIRE_CELL.

proc block_wire_point { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

# the timer's pin of an instance terminal, found among its net's pins
proc block_wire_sta_pin { iterm } {
  set name [[$iterm getNet] getName]
  foreach net [get_nets -quiet $name] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if { [sta::sta_to_db_pin $pin] == $iterm } {
        return $pin
      }
    }
  }
  utl::error FLW 977 "no pin of net $name found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc block_wires_buffer { } {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $::env(CTS_BLOCK_WIRE_UM)]
  set dbu [$block getDbUnitsPerMicron]
  set cell [lindex [get_lib_cells $::env(CTS_BLOCK_WIRE_CELL)] 0]
  if { $cell == "" } {
    utl::error FLW 975 "no cell $::env(CTS_BLOCK_WIRE_CELL) for the block clock wires"
  }
  # the blocks' clock pins
  set work {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set pin [$inst findITerm $::env(CTS_BLOCK_CLOCK_PIN)]
    if { $pin != "NULL" && [$pin getNet] != "NULL" } {
      lappend work $pin
    }
  }
  # the resizer's buffer insertion wants the parasitics estimated
  estimate_parasitics -placement
  set added 0
  set pins [llength $work]
  # a pin that shares its net with other loads, or whose driver stands more
  # than a quarter of the limit away, gets a buffer of its own beside it, at
  # most a quarter of the limit away towards the driver
  set shared {}
  foreach load $work {
    set net [$load getNet]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      utl::error FLW 976 "no driver on [$net getName]"
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    lassign [block_wire_point $driver] x0 y0
    lassign [block_wire_point $load] x1 y1
    set distance [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    if { $loads > 1 || $distance > $limit / 4.0 } {
      set step [expr { $distance > 0 ? min(0.5, $limit / 4.0 / $distance) : 0.0 }]
      set location [list [expr { ($x1 + ($x0 - $x1) * $step) / $dbu }] [expr { ($y1 + ($y0 - $y1) * $step) / $dbu }]]
      insert_buffer -buffer_cell $cell -load_pins [block_wire_sta_pin $load] -location $location -buffer_name clkblock
      incr added
      utl::info FLW 978 [format "block clock wires: %s/%s %.1f um from %s with %d other loads, own buffer at %.1f %.1f" \
        [[$load getInst] getName] [[$load getMTerm] getName] [expr { $distance / double($dbu) }] \
        [[$driver getInst] getName] [expr { $loads - 1 }] {*}$location]
    }
  }
  # A load whose driver stands too far away gets a buffer half way, and the
  # load and the new buffer's input are judged in turn. A load near enough
  # passes the judgement on to the input of its driver while that driver is
  # a buffer with this one load, so the whole chain up to the tree's shared
  # buffers is judged.
  while { [llength $work] } {
    set load [lindex $work 0]
    set work [lrange $work 1 end]
    set net [$load getNet]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      utl::error FLW 976 "no driver on [$net getName]"
    }
    lassign [block_wire_point $driver] x0 y0
    lassign [block_wire_point $load] x1 y1
    set distance [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    if { $distance <= $limit } {
      set loads 0
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        }
      }
      set input [[$driver getInst] findITerm A]
      if { $loads == 1 && $input != "NULL" && [$input getNet] != "NULL" } {
        lappend work $input
      }
      continue
    }
    set location [list [expr { ($x0 + $x1) / 2.0 / $dbu }] [expr { ($y0 + $y1) / 2.0 / $dbu }]]
    insert_buffer -buffer_cell $cell -load_pins [block_wire_sta_pin $load] -location $location -buffer_name clkblock
    incr added
    utl::info FLW 978 [format "block clock wires: %s/%s %.1f um from %s, buffer at %.1f %.1f" \
      [[$load getInst] getName] [[$load getMTerm] getName] [expr { $distance / double($dbu) }] \
      [[$driver getInst] getName] {*}$location]
    # the new buffer drives the load now, and its input is judged next
    set buffer [[[$load getNet] getFirstOutput] getInst]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    [[$buffer findITerm A] getNet] setSigType CLOCK
    lappend work $load [$buffer findITerm A]
  }
  utl::info FLW 974 "block clock wires: $added buffers on the wires to $pins block clock pins, none longer than $::env(CTS_BLOCK_WIRE_UM) um"
}
block_wires_buffer
