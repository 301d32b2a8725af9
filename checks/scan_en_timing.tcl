# Whether a level's shift mode times scan_en: every timing endpoint that the
# scan_en port reaches (the flip-flops' scan enables, the clock gates' test
# enables and, at the top, the slices' scan_en pins) must have a setup and a
# hold path from the port. Slack is sign-off's to judge; this check fails
# where an endpoint has no path at all, as under case analysis.
#
# Run inside the flow's environment (make's `run` target), which gives the
# Liberty files of both corners. Environment: SCAN_EN_DESIGN (.odb, or .v of
# DESIGN_NAME), SCAN_EN_SDC (the shift mode's entry file). Prints one
# SCAN_EN PASS or SCAN_EN FAIL line and exits 1 on a failure.

proc stop { text } {
  puts "SCAN_EN FAIL $::env(DESIGN_NAME): $text"
  exit 1
}

foreach name {SCAN_EN_DESIGN SCAN_EN_SDC} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    stop "$name is not set or names no file"
  }
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set design $::env(SCAN_EN_DESIGN)
if { [file extension $design] == ".odb" } {
  read_db $design
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [expr { [info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {} }] {
    read_lef $lef
  }
  read_verilog $design
  link_design $::env(DESIGN_NAME)
}
read_sdc $::env(SCAN_EN_SDC)

set port [get_ports -quiet scan_en]
if { [llength $port] != 1 } {
  stop "no scan_en port"
}
# The endpoints, found through the netlist from the port's net: a load on a
# register, clock gate, macro or hardened block ends the walk, and any other
# cell passes it on to the nets of its outputs.
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set seen [dict create]
set ends {}
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if { $net == "NULL" || [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|fake)} [$master getName]] } {
      lappend ends [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
      continue
    }
    foreach out [$inst getITerms] {
      if { [$out isOutputSignal] } {
        lappend nets [$out getNet]
      }
    }
  }
}
set ends [lsort -unique $ends]
if { [llength $ends] == 0 } {
  stop "scan_en reaches no endpoint"
}

# the endpoints that have a path from scan_en, for one kind of check
proc timed_ends { port kind count } {
  set found [dict create]
  foreach path [find_timing_paths -from $port -path_delay $kind -group_path_count $count \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set found [string map {\\ ""} [get_full_name [$path pin]]] [$path slack]
  }
  return $found
}

set count [expr { [llength $ends] + 10 }]
set failed 0
foreach kind {max min} check {setup hold} {
  set found [timed_ends $port $kind $count]
  set missing {}
  foreach name $ends {
    if { ![dict exists $found $name] } {
      lappend missing $name
    }
  }
  set worst ""
  dict for {name slack} $found {
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  set worst_text [expr { $worst == "" ? "none" : [format "%.1f ps" [expr { $worst * 1e12 }]] }]
  puts "SCAN_EN $check: [dict size $found] of [llength $ends] endpoints timed from scan_en, worst slack $worst_text"
  if { [llength $missing] > 0 } {
    puts "SCAN_EN $check untimed, first of [llength $missing]: [lrange $missing 0 4]"
    set failed 1
  }
}
if { $failed } {
  stop "scan_en is not timed to every endpoint that it reaches"
}
puts "SCAN_EN PASS $::env(DESIGN_NAME): [llength $ends] endpoints timed from scan_en for setup and hold"
