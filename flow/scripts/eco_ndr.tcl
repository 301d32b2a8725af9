# Markers left by a routed ECO on clock nets with a non-default rule
# The tree builder gives each clock root net double spacing. After the hold
# ECO on the top of abac8d2 the router left 463 markers in the egress and
# ingress register blocks, 301 of them on such root nets of the gated
# clocks, and stopped working on them. Every net of a marker loses its wires,
# the clock nets their rule as well, and the router takes them again.
#
# Environment: ECO_ODB, ECO_OUT and ECO_DRC_REPORT, the router's markers of
# the ECO.

read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# nets of the markers
set names [dict create]
set file [open $::env(ECO_DRC_REPORT)]
foreach line [split [read $file] "\n"] {
  if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
    foreach source [split [string trim $sources] " "] {
      if { [string match net:* $source] } {
        dict set names [string range $source 4 end] 1
      }
    }
  }
}
close $file
if { [dict size $names] == 0 } {
  utl::error FLW 994 "no marker names a net in $::env(ECO_DRC_REPORT)"
}

set cleared 0
set rerouted 0
foreach name [dict keys $names] {
  # the report keeps the database's escapes, which some names lack
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if { $net == "NULL" } {
    utl::error FLW 995 "marker net $name is not in the database"
  }
  if { [$net isSpecial] } {
    continue
  }
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 996 "ECO route: [dict size $names] marker nets, $cleared lose their non-default rule, $rerouted are routed again"

source [file dirname [info script]]/drt_layers.tcl
source [file dirname [info script]]/drt_retry.tcl
route_with_retry $::env(REPORTS_DIR)/eco_ndr_drc.rpt eco_ndr.log
write_db $::env(ECO_OUT)
