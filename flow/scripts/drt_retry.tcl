# Detailed route of a routed database after an ECO
# On the top of 860aa62 the router stopped 27 minutes in with DRT-1231 (a pin
# without access point) on u_egress...pixels[61]/D, whose net the ECO had not
# touched, and on the top of abac8d2 in its third iteration on a scan-enable
# pin. Such a net loses its wires too, and the route starts again, at most
# three times. The error carries only its number, so the pin is read from the
# run's log (log_name in LOG_DIR).
#
# ECO_DROUTE_END_ITER, where set, ends the route after that many iterations.
# The hold ECO of the release build of f624828 stood at 31 markers from its
# eleventh iteration to its 64th (45 minutes), and the marker route that
# followed (flow/scripts/eco_ndr.tcl) cleared them in four.
proc route_with_retry { report log_name } {
  set block [ord::get_db_block]
  set tries 0
  set limit {}
  if { [info exists ::env(ECO_DROUTE_END_ITER)] && $::env(ECO_DROUTE_END_ITER) != "" } {
    set limit [list -droute_end_iter $::env(ECO_DROUTE_END_ITER)]
  }
  while { [catch { detailed_route -output_drc $report -verbose 1 {*}$limit } message] } {
    incr tries
    set pin_name ""
    set log $::env(LOG_DIR)/$log_name
    if { [string match *DRT-1231* $message] && [file exists $log] } {
      set file [open $log]
      foreach line [split [read $file] "\n"] {
        regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
      }
      close $file
    }
    if { $tries > 3 || $pin_name == "" } {
      error $message
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr { $slash - 1 }]]]
    if { $inst == "NULL" || [$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]] == "NULL" } {
      error $message
    }
    set net [[$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]] getNet]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLW 990 "ECO route: DRT-1231 on $pin_name; the wires of [$net getName] are removed and the route starts again"
  }
}
