# Stops the flow after global placement on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
# Runs in the flow's environment (make ... run RUN_SCRIPT=...) with
# SANITY_ODB and SANITY_SDC naming files in the results folder.

source $::env(SCRIPTS_DIR)/load.tcl

set failures 0

proc fail { rule text } {
  global failures
  incr failures
  puts "SANITY FAIL $rule: $text"
}

# constraints: the SDC is read again with every query checked, because the
# timer only warns about a name that matches nothing
load_design $::env(SANITY_ODB) $::env(SANITY_SDC)
set unmatched 0
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command sanity_$command
  proc $command { args } [string map [list COMMAND $command] {
    global unmatched
    set found [sanity_COMMAND {*}$args]
    if { [llength $found] == 0 && "-quiet" ni $args } {
      incr unmatched
      puts "SANITY FAIL sdc: COMMAND $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(RESULTS_DIR)/$::env(SANITY_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename sanity_$command $command
}
incr failures $unmatched

# unconstrained endpoints
set unconstrained 0
foreach path_end [find_timing_paths -unconstrained -group_path_count 100000 -endpoint_path_count 1] {
  if { [$path_end is_unconstrained] } {
    incr unconstrained
    if { $unconstrained <= 5 } {
      puts "SANITY FAIL constrained: [get_full_name [$path_end pin]] has no constraint"
    }
  }
}
if { $unconstrained > 0 } {
  fail constrained "$unconstrained unconstrained endpoints"
}

# macros: fixed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![string match BLOCK* [[$inst getMaster] getType]] } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail macro "$name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail macro "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail macro "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr { $i + 1 }]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin] } {
      fail macro "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# supplies: every supply pin on a supply net after the grid's own connection
# rules are applied (cells that placement adds join them only later in the
# flow), each net in one piece; a global placement is legalised first, in
# this session only, since cells off the rows touch no rail
if { [info exists ::env(LEGALIZE)] && $::env(LEGALIZE) } {
  detailed_placement
}
global_connect
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr loose
      if { $loose <= 5 } {
        puts "SANITY FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
incr failures $loose
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { [catch { check_power_grid -net [$net getName] } message] } {
      fail supply "[$net getName]: $message"
    }
  }
}

if { $failures > 0 } {
  puts "FLOW SANITY FAIL: $failures problems"
  exit 1
}
puts "FLOW SANITY PASS: [llength $macros] macros, constraints and supplies"
