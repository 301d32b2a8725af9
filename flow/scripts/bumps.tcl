# VDD and VSS bumps alternate on a square grid (a checkerboard) centred on the
# die, with every pad inside the die. The bump at the south-west corner is
# VDD. Each bump is a list of net, x and y in um.
proc bump_array { block pitch pad } {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_w [expr { [$die dx] / double($dbu) }]
  set die_h [expr { [$die dy] / double($dbu) }]
  set columns [expr { int(($die_w - $pad) / $pitch) + 1 }]
  set rows [expr { int(($die_h - $pad) / $pitch) + 1 }]
  set x0 [expr { [$die xMin] / double($dbu) + ($die_w - ($columns - 1) * $pitch) / 2.0 }]
  set y0 [expr { [$die yMin] / double($dbu) + ($die_h - ($rows - 1) * $pitch) / 2.0 }]

  set bumps {}
  for { set row 0 } { $row < $rows } { incr row } {
    for { set column 0 } { $column < $columns } { incr column } {
      set net [expr { ($row + $column) % 2 == 0 ? "VDD" : "VSS" }]
      lappend bumps [list $net [expr { $x0 + $column * $pitch }] [expr { $y0 + $row * $pitch }]]
    }
  }
  return $bumps
}

# Feed points of each bump: on every strap of the bump's net and layer that
# passes under its pad, a column of points along the strap's centre line,
# spaced over the pad's height. Returns a dict of net to {layer x y} points.
proc bump_feed_points { block bumps pad layer_name points_per_strap } {
  set dbu [$block getDbUnitsPerMicron]
  set straps [dict create]
  foreach net_name {VDD VSS} {
    set rects {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] != $layer_name } {
          continue
        }
        lappend rects [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
          [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
      }
    }
    dict set straps $net_name $rects
  }

  set points [dict create VDD {} VSS {}]
  foreach bump $bumps {
    lassign $bump net_name x y
    set pad_lx [expr { $x - $pad / 2.0 }]
    set pad_ux [expr { $x + $pad / 2.0 }]
    set pad_ly [expr { $y - $pad / 2.0 }]
    set pad_uy [expr { $y + $pad / 2.0 }]
    set found 0
    foreach rect [dict get $straps $net_name] {
      lassign $rect lx ly ux uy
      set overlap_lx [expr { max($lx, $pad_lx) }]
      set overlap_ux [expr { min($ux, $pad_ux) }]
      set overlap_ly [expr { max($ly, $pad_ly) }]
      set overlap_uy [expr { min($uy, $pad_uy) }]
      if { $overlap_ux - $overlap_lx < 1.0 || $overlap_uy - $overlap_ly < 1.0 } {
        continue
      }
      set strap_x [expr { ($overlap_lx + $overlap_ux) / 2.0 }]
      set step [expr { ($overlap_uy - $overlap_ly) / $points_per_strap }]
      for { set index 0 } { $index < $points_per_strap } { incr index } {
        set point_y [expr { $overlap_ly + ($index + 0.5) * $step }]
        dict lappend points $net_name [list $layer_name [format %.3f $strap_x] [format %.3f $point_y]]
      }
      incr found
    }
    if { $found == 0 } {
      utl::error FLW 970 [format "no %s strap on %s under the %s bump at %.3f %.3f" $layer_name $net_name $net_name $x $y]
    }
  }
  return $points
}

# the feed points as signoff's [power] sources
proc write_feed_points { path points } {
  set file [open $path w]
  puts $file "\[power\]"
  dict for {net_name net_points} $points {
    puts $file "sources.$net_name = \["
    foreach point $net_points {
      lassign $point layer_name x y
      puts $file "  \[\"$layer_name\", $x, $y\],"
    }
    puts $file "\]"
  }
  close $file
}
