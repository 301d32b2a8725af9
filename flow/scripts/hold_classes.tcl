# Hold endpoints of the routed top by class, one corner a session.
#
# Writes HOLD_OUT.paths.json, the worst hold path of every endpoint within
# HOLD_SLACK_PS of failing with its clock paths, HOLD_OUT.endpoints.txt, the
# slack of every hold endpoint, and HOLD_OUT.buffers.tsv, each hold repair
# buffer with the endpoints that it feeds. flow/scripts/hold_classes.py sorts
# them into classes.
# Environment: HOLD_ODB, HOLD_CORNER (slow or fast), HOLD_SDC (a sign-off
# mode's constraints, read from HOLD_ROOT), HOLD_SPEF (placement parasitics
# when empty), HOLD_SLACK_PS, HOLD_OUT.

switch -- $::env(HOLD_CORNER) {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default { utl::error FLW 1020 "unknown corner $::env(HOLD_CORNER)" }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
cd $::env(HOLD_ROOT)
source $::env(HOLD_SDC)
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]
if { $::env(HOLD_SPEF) == "" } {
  estimate_parasitics -placement
} else {
  read_spef $::env(HOLD_SPEF)
}

report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -slack_max $::env(HOLD_SLACK_PS) -format json > $::env(HOLD_OUT).paths.json
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format end > $::env(HOLD_OUT).endpoints.txt

# hold buffers of the repairs and the endpoints behind them
set file [open $::env(HOLD_OUT).buffers.tsv w]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { ![regexp {^(hold[0-9]+|eco_hold_)} $name] } {
    continue
  }
  set loads {}
  set nets [list [[$inst findITerm Y] getNet]]
  while { [llength $nets] && [llength $loads] < 64 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [regexp {^(hold[0-9]+|eco_hold_)} [$load getName]] } {
        lappend nets [[$load findITerm Y] getNet]
      } else {
        lappend loads "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads [$bterm getName]
    }
  }
  puts $file "$name\t[[$inst getMaster] getName]\t[join $loads { }]"
}
close $file
