# The first half of the slices (0 to 2) forms the upper row and keeps R0, so
# their pins face south onto the spine. The second half forms the lower row,
# mirrored (MX) so that their pins face north. Each row runs west to east in
# slice order and is centred.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]

# x on 0.432 um (site 0.054, M5 pitch 0.048) keeps the slices' M5 pins on the
# top's tracks; y on 0.54 um keeps whole row pairs
set grid_x 0.432
set grid_y 0.54
set channel 10.0

set slices [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "gse_slice" } {
    continue
  }
  if { ![regexp {g_slice\\?\[([0-9]+)\\?\]} [$inst getName] -> index] } {
    utl::error FLW 940 "cannot tell the slice index of [$inst getName]"
  }
  dict set slices $index $inst
}
set count [dict size $slices]
if { $count % 2 != 0 } {
  utl::error FLW 941 "$count slices do not form two rows"
}
set columns [expr { $count / 2 }]

set master [[ord::get_db] findMaster gse_slice]
set slice_w [expr { [$master getWidth] / double($dbu) }]
set slice_h [expr { [$master getHeight] / double($dbu) }]

# rows against the core's north and south edges, the spine between them
set upper_y [expr { floor(($core_uy - $slice_h) / $grid_y + 1e-6) * $grid_y }]
set lower_y [expr { ceil($core_ly / $grid_y - 1e-6) * $grid_y }]
set spine [expr { $upper_y - $lower_y - $slice_h }]

# columns from the west edge of the core, then shifted to centre the row
set x_list {}
set x [expr { ceil($core_lx / $grid_x - 1e-6) * $grid_x }]
for { set column 0 } { $column < $columns } { incr column } {
  lappend x_list $x
  set x [expr { ceil(($x + $slice_w + $channel) / $grid_x - 1e-6) * $grid_x }]
}
set row_ux [expr { [lindex $x_list end] + $slice_w }]
set shift [expr { floor(($core_ux - $row_ux) / 2.0 / $grid_x + 1e-6) * $grid_x }]
if { $shift < 0 || $spine < 60.0 } {
  utl::error FLW 942 [format "slices do not fit the core: row ends at %.2f um, spine %.2f um" $row_ux $spine]
}
set x_list [lmap x $x_list { expr { $x + $shift } }]

dict for {index inst} $slices {
  set upper [expr { $index < $columns }]
  set x [lindex $x_list [expr { $index % $columns }]]
  set y [expr { $upper ? $upper_y : $lower_y }]
  set orientation [expr { $upper ? "R0" : "MX" }]
  utl::info FLW 943 [format "%s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set channels {}
foreach left [lrange $x_list 0 end-1] right [lrange $x_list 1 end] {
  lappend channels [format %.3f [expr { $right - $left - $slice_w }]]
}
utl::info FLW 944 [format "spine %.3f um from y %.3f to %.3f, channels %s um" \
  $spine [expr { $lower_y + $slice_h }] $upper_y $channels]
