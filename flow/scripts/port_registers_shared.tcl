# Output port registers that also feed logic inside the block, named in
# PORT_REGISTERS_SHARED, are moved beside their pins after global placement
# together with the buffers and inverters between them and the port.
#
# port_registers.tcl moves only a register whose output net and buffer chain
# feed the port alone. The ready output of the top's ingress (s_axis_tready)
# also enables the ingress entry clock gates and its occupancy logic, and
# the placer left it 229 um from its west pin in the 9a4148b placement, with
# three repair buffers between. With the ingress budget of 580 ps of the
# 888.9 ps period, its routed path missed setup at the slow corner by 12.9 ps
# (timing-only sign-off, no ECO, of the 9a4148b placement with the trunk of
# 2e1d445). Beside its pin, the other loads get the length instead, on paths
# that start at the register and have the whole period.
#
# The walk from the port follows the first driver of each net through at
# most five buffers or inverters, whatever other loads those nets have, to
# a register; a port whose walk meets any other cell stops the run, since
# the list names only ports known to be driven so.
# Environment: PORT_REGISTERS_SHARED (port names); sourced after
# port_registers.tcl, whose procedures it uses.

set shared_moved 0
foreach name $::env(PORT_REGISTERS_SHARED) {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" || [$bterm getIoType] != "OUTPUT" } {
    utl::error FLW 1021 "PORT_REGISTERS_SHARED names $name, which is no output port"
  }
  set net [$bterm getNet]
  set cells {}
  set register ""
  for {set depth 0} {$depth < 6 && $net != "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend cells $inst
    if { [regexp {^(SDF|DFF)} $master] } {
      set register $inst
      break
    }
    if { ![regexp {^(BUF|INV|HB)} $master] } {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if { $register == "" } {
    utl::error FLW 1021 "the output $name is not driven by a register through buffers or inverters: [lmap inst $cells { $inst getName }]"
  }
  lassign [beside_pin $bterm $inset $macros] px py crossed
  lassign [$register getLocation] rx ry
  set distance [expr { abs($rx - $px) + abs($ry - $py) }]
  if { $distance > $reach } {
    foreach inst $cells {
      move_beside $inst $px $py
    }
    incr shared_moved
  }
  utl::info FLW 1022 "shared port register [$register getName] of $name, [format %.1f [ord::dbu_to_microns $distance]] um from its pin, [llength $cells] cells[expr { $distance > $reach ? " moved beside it" : "" }]"
}
utl::info FLW 1023 "shared port registers moved beside their pins: $shared_moved"
