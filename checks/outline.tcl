# Outline and utilisation of one level's database, against the outline to be
# frozen. Environment: ODB, LEVEL, EXPECT_DIE and EXPECT_CORE (x0 y0 x1 y1 in
# um), and for the starting utilisation SYNTH_STAT, TARGET_UTIL and
# UTIL_TOLERANCE (points).

source [file join [file dirname [file normalize [info script]]] synth_area.tcl]

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail { text } {
  global failures
  incr failures
  puts "OUTLINE FAIL $text"
}

proc box_um { box } {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr { $value / double($dbu) }
  }]]
}

proc area_um2 { master } {
  global dbu
  return [expr { [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
puts "$::env(LEVEL) die [box_um $die] um, core [box_um $core] um"

# The outline is compared in database units, so a tolerance of 0 means exactly
# the frozen numbers.
foreach {name box} [list die $die core $core] {
  set variable EXPECT_[string toupper $name]
  if { ![info exists ::env($variable)] || [llength $::env($variable)] != 4 } {
    fail "$name: $variable is not given as x0 y0 x1 y1 in um"
    continue
  }
  set expected [lmap value $::env($variable) { expr { round($value * $dbu) } }]
  set actual [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { $expected != $actual } {
    fail "$name: [box_um $box] um against the frozen $::env($variable)"
  } else {
    puts "outline pass $name: as frozen"
  }
}

# utilisation as placed
# Fill, taps, decaps and end caps are not logic, and macros are taken out of
# the core before dividing.
set core_area [expr { [$core dx] * double([$core dy]) / $dbu / $dbu }]
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [area_um2 $master]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
             || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    set physical_area [expr { $physical_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set free_area [expr { $core_area - $macro_area }]
puts [format "core %.1f um2, macros %.1f um2, standard cells %.1f um2, taps and fill %.1f um2" \
  $core_area $macro_area $cell_area $physical_area]
puts [format "utilisation %.1f%% of the core outside the macros (%.1f%% with taps and fill)" \
  [expr { 100.0 * $cell_area / $free_area }] [expr { 100.0 * ($cell_area + $physical_area) / $free_area }]]
puts [format "utilisation %.1f%% of the core with macros, taps and fill, as report_design_area counts it" \
  [expr { 100.0 * ($cell_area + $physical_area + $macro_area) / $core_area }]]

# starting utilisation
# The outline was sized so that the synthesised cells and macros fill the
# target share of the core, so the synthesised area is what is compared.
if { [info exists ::env(TARGET_UTIL)] && $::env(TARGET_UTIL) != "" } {
  set target $::env(TARGET_UTIL)
  set tolerance $::env(UTIL_TOLERANCE)
  set synth_area ""
  if { [info exists ::env(SYNTH_STAT)] && [file readable $::env(SYNTH_STAT)] } {
    set synth_area [synth_chip_area $::env(SYNTH_STAT)]
  }
  if { $synth_area == "" } {
    fail "utilisation: no chip area in '[expr { [info exists ::env(SYNTH_STAT)] ? $::env(SYNTH_STAT) : {} }]'"
  } else {
    set util [expr { 100.0 * $synth_area / $core_area }]
    set text [format "synthesised %.1f um2 is %.1f%% of the core, against %.1f%% within %.1f points" \
      $synth_area $util $target $tolerance]
    if { abs($util - $target) > $tolerance } {
      fail "utilisation: $text"
    } else {
      puts "outline pass utilisation: $text"
    }
  }
}

if { $failures > 0 } {
  puts "OUTLINE FAIL: $failures items on $::env(LEVEL)"
  exit 1
}
puts "OUTLINE PASS: $::env(LEVEL)"
