# Share of SLVT standard cells in one level's database. Environment: ODB,
# LEVEL and SLVT_LIMIT (percent of the counted cells).
#
# Cells are counted by instance. Fill, taps, decaps and end caps are left
# out, because they switch nothing and the kit draws them in one flavour.

read_db $::env(ODB)
set block [ord::get_db_block]
set limit $::env(SLVT_LIMIT)

set counted 0
set excluded 0
set flavours [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    continue
  }
  if { [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
       || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    incr excluded
    continue
  }
  incr counted
  if { ![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> flavour] } {
    set flavour other
  }
  dict incr flavours $flavour
}

if { $counted == 0 } {
  puts "SLVT FAIL: no standard cell in $::env(ODB)"
  exit 1
}

puts "$::env(LEVEL): $counted cells counted, $excluded fill, tap, decap and end cap cells left out"
foreach flavour {L R SL SRAM other} {
  if { [dict exists $flavours $flavour] } {
    set count [dict get $flavours $flavour]
    puts [format "  %-5s %7d  %5.1f%%" $flavour $count [expr { 100.0 * $count / $counted }]]
  }
}

set slvt [expr { [dict exists $flavours SL] ? [dict get $flavours SL] : 0 }]
set share [expr { 100.0 * $slvt / $counted }]
if { $share > $limit } {
  puts [format "SLVT FAIL: %s has %d SLVT cells, %.2f%% of %d, above %g%%" $::env(LEVEL) $slvt $share $counted $limit]
  exit 1
}
puts [format "SLVT PASS: %s has %d SLVT cells, %.2f%% of %d, within %g%%" $::env(LEVEL) $slvt $share $counted $limit]
