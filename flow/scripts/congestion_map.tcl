# Global-route congestion map of a placed or routed database, as a PNG
# without the GUI. The database is routed globally again in this session with
# the platform's layer settings, which the flow's global route step also reads.
# Environment: IMAGE_ODB, IMAGE_PNG, IMAGE_RESOLUTION, PLATFORM_DIR,
# MIN_ROUTING_LAYER, MIN_CLK_ROUTING_LAYER, MAX_ROUTING_LAYER.

read_db $::env(IMAGE_ODB)
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -allow_congestion -congestion_report_file [file rootname $::env(IMAGE_PNG)].rpt

# supply wires hidden, as in the placement pictures
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
gui::set_heatmap Routing rebuild
save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {"Heat Maps/Routing Congestion" true} $::env(IMAGE_PNG)
