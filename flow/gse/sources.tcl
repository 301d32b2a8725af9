source [file join [file dirname [file normalize [info script]]] .. scripts bumps.tcl]

# Feed points for signoff's drop analysis: four points down the M9 strap of
# the bump's own net under each 16 um pad, since one point a bump overstates
# the drop in the thin M9.
set block [ord::get_db_block]
set bumps [bump_array $block 50.0 16.0]
set points [bump_feed_points $block $bumps 16.0 M9 4]
write_feed_points $::env(RESULTS_DIR)/gse_power_sources.toml $points
utl::info FLW 971 "[llength $bumps] bumps, [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS feed points"
