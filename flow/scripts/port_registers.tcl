# Registers that drive an output port straight, through at most a few
# buffers or inverters, are moved beside the port's pin after global
# placement. The placer pulls them towards their many fan-in nets and leaves
# the single output net long: the slice's first routed run missed the output
# budget by 24 ps on dr_data bits whose registers stood 80 um from their pins.
# The register's input net gets the length instead, inside a full cycle.
# Runs before the scan chains are stitched, so they follow the new places.

set block [ord::get_db_block]
set reach [ord::microns_to_dbu 20]
set inset [ord::microns_to_dbu 1]
set core [$block getCoreArea]

proc port_point { bterm } {
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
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

set moved 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "OUTPUT" || [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    continue
  }
  set chain [port_register_chain $net]
  if { [llength $chain] == 0 } {
    continue
  }
  lassign [port_point $bterm] px py
  set px [expr { min(max($px, [$core xMin] + $inset), [$core xMax] - $inset) }]
  set py [expr { min(max($py, [$core yMin] + $inset), [$core yMax] - $inset) }]
  set register [lindex $chain end]
  lassign [$register getLocation] rx ry
  if { abs($rx - $px) + abs($ry - $py) <= $reach } {
    continue
  }
  foreach inst $chain {
    set master [$inst getMaster]
    $inst setLocation [expr { $px - [$master getWidth] / 2 }] [expr { $py - [$master getHeight] / 2 }]
  }
  incr moved
}
utl::info FLW 953 "output port registers moved beside their pins: $moved"
