# Registers that drive an output port straight, through at most a few
# buffers or inverters, are moved beside the port's pin after global
# placement. The placer pulls them towards their many fan-in nets and leaves
# the single output net long: the slice's first routed run missed the output
# budget by 24 ps on dr_data bits whose registers stood 80 um from their pins.
# The register's input net gets the length instead, inside a full cycle.
# Runs before the scan chains are stitched, so they follow the new places.
#
# A pin whose edge of the core is covered by a hardened block has its cells
# put straight across the block instead, where the nearest rows are. Left to
# legalisation they went into the channels between the blocks, and their
# nets ran there on M2 and M3 (0.46 ns of slew at sign-off). The pin's own
# net is then kept from repair, which could only put its buffers into the
# channels again.

set block [ord::get_db_block]
set reach [ord::microns_to_dbu 20]
set inset [ord::microns_to_dbu 1]
set core [$block getCoreArea]

proc port_point { bterm } {
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# the hardened blocks, found once for every port
set macros [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]

# a point in the core beside a pin, across any hardened block that covers it
proc beside_pin { bterm inset macros } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  lassign [port_point $bterm] px py
  set edge [lindex [lsort -real -index 0 [list \
    [list [expr { $px - [$die xMin] }] west] [list [expr { [$die xMax] - $px }] east] \
    [list [expr { $py - [$die yMin] }] south] [list [expr { [$die yMax] - $py }] north]]] 0 1]
  set px [expr { min(max($px, [$core xMin] + $inset), [$core xMax] - $inset) }]
  set py [expr { min(max($py, [$core yMin] + $inset), [$core yMax] - $inset) }]
  set crossed 0
  foreach inst $macros {
    set box [$inst getBBox]
    if { $px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax] } {
      continue
    }
    switch -- $edge {
      south { set py [expr { [$box yMax] + $inset }] }
      north { set py [expr { [$box yMin] - $inset }] }
      west { set px [expr { [$box xMax] + $inset }] }
      east { set px [expr { [$box xMin] - $inset }] }
    }
    set crossed 1
  }
  return [list $px $py $crossed]
}

proc move_beside { inst x y } {
  set master [$inst getMaster]
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
}

# sinks of a net: input pins and ports
proc net_loads { net } {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

# the register and the buffers or inverters between it and the port, or {}
proc port_register_chain { net } {
  set chain {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [net_loads $net] != 1 } {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend chain $inst
    if { [regexp {^(SDF|DFF)} $master] } {
      return $chain
    }
    if { ![regexp {^(BUF|INV|HB)} $master] } {
      return {}
    }
    set net [[$inst findITerm A] getNet]
    if { $net == "NULL" } {
      return {}
    }
  }
  return {}
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set moved 0
set crossed_nets 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    continue
  }
  lassign [beside_pin $bterm $inset $macros] px py crossed

  # output: the register and its buffers, or else the port's own buffer
  # input: the port's buffer
  set cells {}
  if { [$bterm getIoType] == "OUTPUT" } {
    set cells [port_register_chain $net]
    if { [llength $cells] == 0 && $crossed } {
      set driver [$net getFirstOutput]
      if { $driver != "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
        set cells [list [$driver getInst]]
      }
    }
  } elseif { $crossed && [$bterm getIoType] == "INPUT" } {
    set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? [$iterm getInst] : [continue] } }]
    if { [llength $loads] == 1 && [regexp {^BUF} [[[lindex $loads 0] getMaster] getName]] } {
      set cells $loads
    }
  }
  if { [llength $cells] == 0 } {
    continue
  }
  lassign [[lindex $cells end] getLocation] rx ry
  if { abs($rx - $px) + abs($ry - $py) > $reach } {
    foreach inst $cells {
      move_beside $inst $px $py
    }
    incr moved
  }
  if { $crossed && [$bterm getName] ni $clock_ports } {
    $net setDoNotTouch 1
    incr crossed_nets

    # Repair leaves the driver of a net it may not touch as it is: a BUFx2
    # gave 0.38 ns of slew at the end of the 124 um to the south pin.
    set driver [$net getFirstOutput]
    if { $driver != "NULL" && [regexp {^BUFx[0-9]+f?_ASAP7_75t_(.*)$} [[[$driver getInst] getMaster] getName] -> flavour] } {
      [$driver getInst] swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$flavour]
    }
  }
}
utl::info FLW 953 "port cells moved beside their pins: $moved; pin nets across hardened blocks kept from repair: $crossed_nets"
