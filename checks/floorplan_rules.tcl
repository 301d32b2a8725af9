# Holds a placed database to the floorplan and scan rules of the
# specification. Usage:
#   openroad -exit -no_splash checks/floorplan_rules.tcl
# with LEVEL (gse_slice or gse), ODB, CONFIG (the level's config.mk) and
# optionally TARGET_UTIL set in the environment.

set level $::env(LEVEL)
set odb_file $::env(ODB)
set config_file $::env(CONFIG)

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set checked 0

proc fail { rule text } {
  global failures
  incr failures
  puts "RULE FAIL $rule: $text"
}

proc pass { rule text } {
  global checked
  incr checked
  puts "rule pass $rule: $text"
}

proc um { value } {
  global dbu
  return [expr { $value / double($dbu) }]
}

proc is_macro { inst } {
  return [string match BLOCK* [[$inst getMaster] getType]]
}

proc is_physical_only { inst } {
  set type [[$inst getMaster] getType]
  return [expr { [string match CORE_WELLTAP $type] || [string match CORE_SPACER $type] || [string match ENDCAP* $type] || [string match *TAP* [[$inst getMaster] getName]] }]
}

# config settings
set max_layer ""
set channel {}
set fh [open $config_file]
while { [gets $fh line] >= 0 } {
  if { [regexp {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> value] } {
    set max_layer $value
  }
}
close $fh

# routing layers
set expected_layer [expr { $level == "gse_slice" ? "M6" : "M7" }]
if { $max_layer != $expected_layer } {
  fail layers "MAX_ROUTING_LAYER is '$max_layer' in $config_file, the specification's top signal layer is $expected_layer"
} else {
  pass layers "signals limited to $max_layer"
}
set top_routing [[[ord::get_db] getTech] findLayer $expected_layer]
set top_number [$top_routing getRoutingLevel]

# outline and utilisation
set core [$block getCoreArea]
set die [$block getDieArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
set core_area [expr { $core_w * $core_h }]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [is_macro $inst] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } elseif { ![is_physical_only $inst] } {
    set cell_area [expr { $cell_area + $area }]
    lappend cells $inst
    set name [$master getName]
    if { [regexp {^(SDF|DFF|DHL|DLL)} $name] } {
      incr flops
      if { ![regexp {^SDF} $name] && ![regexp {^DLL} $name] } {
        lappend plain_flops [$inst getName]
      }
    }
  }
}
set util [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
puts [format "core %.2f x %.2f um, cells %.1f um2, macros %.1f um2, utilisation %.1f%% as placed" $core_w $core_h $cell_area $macro_area $util]

# the starting utilisation counts the synthesised netlist, macros included
if { [info exists ::env(SYNTH_STAT)] } {
  set fh [open $::env(SYNTH_STAT)]
  set stat [read $fh]
  close $fh
  if { ![regexp {Chip area for (?:top )?module '\\?[^']*':\s+([0-9.eE+]+)} $stat -> synth_area] } {
    fail utilisation "no chip area in $::env(SYNTH_STAT)"
    set synth_area 0
  }
  set util [expr { 100.0 * $synth_area / $core_area }]
  puts [format "synthesised area %.1f um2, starting utilisation %.1f%%" $synth_area $util]
}
if { [info exists ::env(TARGET_UTIL)] } {
  set target $::env(TARGET_UTIL)
  if { abs($util - $target) > 3.0 } {
    fail utilisation [format "%.1f%% against %.1f%% (3 points allowed)" $util $target]
  } else {
    pass utilisation [format "%.1f%% against %.1f%%" $util $target]
  }
}
if { $level == "gse_slice" } {
  set aspect [expr { $core_w / $core_h }]
  if { $aspect < 1.35 || $aspect > 1.65 } {
    fail outline [format "core aspect %.2f:1, the specification's is about 1.5:1" $aspect]
  } else {
    pass outline [format "core aspect %.2f:1" $aspect]
  }
}

# scan flops
if { [llength $plain_flops] > 0 } {
  fail scan "[llength $plain_flops] flip-flops are not scan flip-flops, e.g. [lrange $plain_flops 0 4]"
} else {
  pass scan "$flops of $flops sequential cells are scan flip-flops or lockup latches"
}

# pin sides
proc pin_side { bterm } {
  global die
  set box [$bterm getBBox]
  set sides {}
  if { [$box yMin] <= [$die yMin] } { lappend sides south }
  if { [$box yMax] >= [$die yMax] } { lappend sides north }
  if { [$box xMin] <= [$die xMin] } { lappend sides west }
  if { [$box xMax] >= [$die xMax] } { lappend sides east }
  return $sides
}

proc pin_layer_level { bterm } {
  set level 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer_level [[$box getTechLayer] getRoutingLevel]
      set level [expr { max($level, $layer_level) }]
    }
  }
  return $level
}

set wrong_side {}
set wrong_layer {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  if { $level == "gse_slice" } {
    set expected south
  } else {
    switch -glob -- $name {
      s_axis_* { set expected west }
      m_axis_* { set expected east }
      default { set expected south }
    }
  }
  if { $expected ni [pin_side $bterm] } {
    lappend wrong_side "$name ([pin_side $bterm], expected $expected)"
  }
  if { [pin_layer_level $bterm] > $top_number } {
    lappend wrong_layer $name
  }
}
if { [llength $wrong_side] > 0 } {
  fail pins "[llength $wrong_side] of $signal_pins pins on the wrong edge, e.g. [lrange $wrong_side 0 3]"
} else {
  pass pins "$signal_pins signal pins on their edges"
}
if { [llength $wrong_layer] > 0 } {
  fail pin_layers "[llength $wrong_layer] pins above $expected_layer, e.g. [lrange $wrong_layer 0 3]"
} else {
  pass pin_layers "no pin above $expected_layer"
}

# macros: placement status, position and orientation
# the kit's memories have their pins on the west edge, so MY faces them east
proc pins_face { inst } {
  set orient [$inst getOrient]
  if { $orient in {MY R180} } {
    return east
  }
  return west
}

if { $level == "gse_slice" } {
  set source {}
  set lanes {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] == "fakeram_256x64" } {
      lappend source $inst
    } else {
      lappend lanes $inst
    }
  }
  if { [llength $source] != 4 || [llength $lanes] != 8 } {
    fail macros "expected 4 source and 8 lane macros, found [llength $source] and [llength $lanes]"
  }
  set unfixed {}
  foreach inst $macros {
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      lappend unfixed [$inst getName]
    }
  }
  if { [llength $unfixed] > 0 } {
    fail macros "not fixed: $unfixed"
  }

  # source banks: along the north edge, pin edges facing in pairs
  set source [lsort -command { apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } }} } $source]
  set bad {}
  foreach inst $source expected {east west east west} {
    if { [um [expr { [$core yMax] - [[$inst getBBox] yMax] }]] > 2.5 } {
      lappend bad "[$inst getName] not at the north edge"
    }
    if { [pins_face $inst] != $expected } {
      lappend bad "[$inst getName] pins face [pins_face $inst], expected $expected"
    }
  }
  foreach {west east} $source {
    set gap [um [expr { [[$east getBBox] xMin] - [[$west getBBox] xMax] }]]
    if { $gap < 9.5 || $gap > 12.0 } {
      lappend bad [format "pin channel %s-%s is %.2f um, expected 10" [$west getName] [$east getName] $gap]
    }
  }
  if { [llength $bad] > 0 } {
    fail source_banks [join $bad "; "]
  } else {
    pass source_banks "four source banks along the north edge in two facing pairs"
  }

  # lane banks: columns on the short edges, pins inward, even x west
  set bad {}
  set centre [expr { ([$core xMin] + [$core xMax]) / 2 }]
  foreach inst $lanes {
    set name [$inst getName]
    set west_side [expr { [[$inst getBBox] xMax] < $centre }]
    set expected [expr { $west_side ? "east" : "west" }]
    if { [pins_face $inst] != $expected } {
      lappend bad "$name pins face [pins_face $inst], expected $expected"
    }
    if { [regexp {u_(ab|nb)([0-3])} $name -> kind index] } {
      set even_x [expr { ($index & 1) == 0 }]
      if { $even_x != $west_side } {
        lappend bad "$name on the [expr { $west_side ? "west" : "east" }] side"
      }
    } else {
      lappend bad "$name is not a lane bank"
    }
    set edge_gap [expr { $west_side ? [um [expr { [[$inst getBBox] xMin] - [$core xMin] }]] : [um [expr { [$core xMax] - [[$inst getBBox] xMax] }]] }]
    if { $edge_gap > 1.0 } {
      lappend bad [format "%s stands %.2f um off its edge" $name $edge_gap]
    }
  }
  if { [llength $bad] > 0 } {
    fail lane_banks [join $bad "; "]
  } else {
    pass lane_banks "eight lane banks in edge columns, pins inward, even x west"
  }
} else {
  # slices: two rows about the spine, the lower row mirrored
  set slices {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] == "gse_slice" } {
      lappend slices $inst
    }
  }
  set bad {}
  set centre_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
  foreach inst $slices {
    set upper [expr { [[$inst getBBox] yMin] > $centre_y }]
    set expected [expr { $upper ? "R0" : "MX" }]
    if { [$inst getOrient] != $expected } {
      lappend bad "[$inst getName] is [$inst getOrient], expected $expected"
    }
  }
  set rows [dict create]
  foreach inst $slices {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  dict for {y row} $rows {
    set row [lsort -command { apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } }} } $row]
    for {set i 1} {$i < [llength $row]} {incr i} {
      set gap [um [expr { [[[lindex $row $i] getBBox] xMin] - [[[lindex $row [expr { $i - 1 }]] getBBox] xMax] }]]
      if { $gap > 12.0 } {
        lappend bad [format "channel of %.2f um after %s" $gap [[lindex $row [expr { $i - 1 }]] getName]]
      }
    }
  }
  if { [dict size $rows] != 2 } {
    lappend bad "[dict size $rows] rows of slices, expected 2"
  }
  if { [llength $bad] > 0 } {
    fail slices [join $bad "; "]
  } else {
    pass slices "[llength $slices] slices in two rows, lower row mirrored, channels of at most 12 um"
  }
}

# keep-outs: no standard cell on a macro or within its halo. A global
# placement is legalised first, in this session only.
if { [info exists ::env(LEGALIZE)] && $::env(LEGALIZE) } {
  detailed_placement
}
set halo [expr { round(1.9 * $dbu) }]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set lx [expr { [$box xMin] - $halo }]
  set ly [expr { [$box yMin] - $halo }]
  set ux [expr { [$box xMax] + $halo }]
  set uy [expr { [$box yMax] + $halo }]
  foreach cell $cells {
    if { ![$cell isPlaced] } {
      continue
    }
    set cbox [$cell getBBox]
    if { [$cbox xMax] > $lx && [$cbox xMin] < $ux && [$cbox yMax] > $ly && [$cbox yMin] < $uy } {
      lappend intruders "[$cell getName] at [$inst getName]"
    }
  }
}
if { [llength $intruders] > 0 } {
  fail keepouts "[llength $intruders] cells inside a macro's 2 um halo, e.g. [lrange $intruders 0 2]"
} else {
  pass keepouts "no cell within 2 um of a macro"
}

if { $failures > 0 } {
  puts "FLOORPLAN RULES FAIL: $failures of [expr { $failures + $checked }] rules"
  exit 1
}
puts "FLOORPLAN RULES PASS: $checked rules"
