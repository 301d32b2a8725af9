# Every pin stands on the south edge, which faces the spine; the lower row is
# mirrored at the top. Bits keep their order from west to east, so the
# spine's buses need no crossing.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr { [$die xMin] / double($dbu) }]
set die_ux [expr { [$die xMax] / double($dbu) }]
set die_ly [expr { [$die yMin] / double($dbu) }]

set pin_layer M5
set track_pitch 0.048
set track_offset 0.012
set group_gap 2.0
set pin_size {0.024 0.240}

# ingress in the middle with clock and reset, drain to the east towards the
# normalizers, memory test, configuration and scan to the west
set west {}
set middle {}
set east {}
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
  set bterm [$block findBTerm $name]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  switch -glob -- $name {
    in_* { lappend middle $name }
    clk - rst_n { }
    dr_* - stat_* { lappend east $name }
    default { lappend west $name }
  }
}
set half [expr { [llength $middle] / 2 }]
set middle [concat [lrange $middle 0 [expr { $half - 1 }]] clk rst_n [lrange $middle $half end]]

# pitch in whole tracks, the widest that fits the edge
set centre [expr { ($die_lx + $die_ux) / 2.0 }]
set room [expr { $die_ux - $centre - 2 * $group_gap }]
set count [expr { max([llength $middle] / 2.0 + [llength $east], [llength $middle] / 2.0 + [llength $west]) }]
set tracks [expr { min(4, int($room / ($count * $track_pitch))) }]
if { $tracks < 1 } {
  utl::error FLW 920 "[expr { [llength $west] + [llength $middle] + [llength $east] }] pins do not fit the south edge"
}
set pitch [expr { $tracks * $track_pitch }]
utl::info FLW 921 "south edge pins: [llength $west] west, [llength $middle] middle, [llength $east] east, every $tracks M5 tracks"

proc track_x { x } {
  upvar track_pitch track_pitch track_offset track_offset
  return [expr { round(($x - $track_offset) / $track_pitch) * $track_pitch + $track_offset }]
}

set middle_lx [expr { $centre - [llength $middle] * $pitch / 2.0 }]
set middle_ux [expr { $middle_lx + [llength $middle] * $pitch }]
set start(middle) $middle_lx
set start(east) [expr { $middle_ux + $group_gap }]
set start(west) [expr { $middle_lx - $group_gap - [llength $west] * $pitch }]
foreach group {west middle east} {
  set x [track_x $start($group)]
  foreach name [set $group] {
    place_pin -pin_name $name -layer $pin_layer -location [list $x $die_ly] \
      -pin_size $pin_size -force_to_die_boundary
    set x [expr { $x + $pitch }]
  }
}
