# Every macro has its pins on its west edge (M4), so MY turns them east.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]

# x on 0.432 um (site 0.054, M5 0.048), y on 2.16 um (row 0.27, M4 0.048),
# so rows stay whole and the M4 pins sit on tracks
set grid_x 0.432
set grid_y 2.16
set pin_channel 10.0
set stack_gap 0.5
set mouth_depth 4.0

proc banks { block master_name } {
  set names {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  if { [llength $names] != 4 } {
    utl::error FLW 910 "expected 4 instances of $master_name, found [llength $names]"
  }
  return $names
}

proc master_size { block master_name } {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

proc snap_down { value pitch } {
  return [expr { floor($value / $pitch + 1e-6) * $pitch }]
}

proc snap_up { value pitch } {
  return [expr { ceil($value / $pitch - 1e-6) * $pitch }]
}

proc place_bank { name x y orientation } {
  utl::info FLW 911 [format "%s at %.3f %.3f %s" $name $x $y $orientation]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
}

set source_banks [banks $block fakeram_256x64]
set sum_banks [banks $block fakeregfile_64x64]
set weight_banks [banks $block fakeregfile_32x46]
lassign [master_size $block fakeram_256x64] source_w source_h
lassign [master_size $block fakeregfile_64x64] sum_w sum_h
lassign [master_size $block fakeregfile_32x46] weight_w weight_h

# lane columns on the short edges
# even-x lanes west, odd-x lanes east; from the south edge the accumulation
# bank of the lower lane, its normalization bank, then the upper lane
set column_west [list [lindex $sum_banks 0] [lindex $weight_banks 0] [lindex $sum_banks 2] [lindex $weight_banks 2]]
set column_east [list [lindex $sum_banks 1] [lindex $weight_banks 1] [lindex $sum_banks 3] [lindex $weight_banks 3]]
set column_x_west [snap_up $core_lx $grid_x]
set column_x_east [snap_down [expr { $core_ux - $sum_w }] $grid_x]
set y [snap_up $core_ly $grid_y]
foreach west $column_west east $column_east {
  lassign [expr { $west in $sum_banks ? [list $sum_w $sum_h] : [list $weight_w $weight_h] }] width height
  place_bank $west $column_x_west $y MY
  place_bank $east [snap_down [expr { $core_ux - $width }] $grid_x] $y R0
  set column_top [expr { $y + $height }]
  set y [snap_up [expr { $y + $height + $stack_gap }] $grid_y]
}

# source bank pairs along the north edge, pin edges facing
set source_y [snap_down [expr { $core_uy - $source_h }] $grid_y]
if { $column_top > $core_uy } {
  utl::error FLW 912 "lane columns reach [format %.2f $column_top] um, above the core top [format %.2f $core_uy]"
}
set inner_lx [expr { $column_x_west + $sum_w }]
set inner_ux $column_x_east
set pair_w [expr { 2 * $source_w + $pin_channel }]
set pair_gap [expr { ($inner_ux - $inner_lx - 2 * $pair_w) / 3.0 }]
if { $pair_gap < $pin_channel } {
  utl::error FLW 913 "source bank pairs leave [format %.2f $pair_gap] um beside them"
}
set channels {}
set pair_x [expr { $inner_lx + $pair_gap }]
foreach {west east} $source_banks {
  set west_x [snap_down $pair_x $grid_x]
  set east_x [snap_up [expr { $west_x + $source_w + $pin_channel }] $grid_x]
  place_bank $west $west_x $source_y MY
  place_bank $east $east_x $source_y R0
  lappend channels [expr { $west_x + $source_w }] $east_x
  set pair_x [expr { $pair_x + $pair_w + $pair_gap }]
}

# channel mouths
# soft blockages keep the global placer from piling cells where the wires of
# a pin channel leave it; the legalizer may still use them
foreach {lx ux} $channels {
  set blockage [odb::dbBlockage_create $block \
    [expr { round($lx * $dbu) }] [expr { round(($source_y - $mouth_depth) * $dbu) }] \
    [expr { round($ux * $dbu) }] [expr { round(($source_y + $mouth_depth) * $dbu) }]]
  $blockage setSoft
}
