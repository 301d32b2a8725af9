# Parasitics estimated from a placed database, in the file layout that
# signoff writes, for trying the flat timing before any level is routed.
# Environment: ODB, LIBS, RC_SCRIPT and SPEF_DIR. The figures are estimates
# and stand in for no extraction.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
source $::env(RC_SCRIPT)
file mkdir $::env(SPEF_DIR)

foreach corner {SS FF} {
  estimate_parasitics -placement -spef_file $::env(SPEF_DIR)/$corner.spef
}
