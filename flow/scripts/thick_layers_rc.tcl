# The platform gives M8 and M9 no sheet resistance, and the final report's
# drop analysis stops on them (PSM-0021). They take the extraction rules'
# 8.4e-3 and 8.9e-3 kohm/um at their minimum width, as set_rc.tcl does for
# the wire estimates.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {name kohm_per_um} {M8 8.4e-03 M9 8.9e-03} {
  set layer [[ord::get_db_tech] findLayer $name]
  if { $layer != "NULL" && [$layer getResistance] == 0 } {
    $layer setResistance [expr { $kohm_per_um * 1e3 * [$layer getWidth] / double($dbu) }]
  }
}
