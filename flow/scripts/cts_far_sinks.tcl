# Register clock pins that the tree builder hung far from their leaf buffer
# move to the nearest leaf buffer of the same tree.
#
# In topflow_v6 the tree builder put u_ingress.stage_data[0][692] on a leaf
# buffer 135 um away and u_ingress.back[0][45] on one 145 um away, while 99%
# of the register pins stood within 20 um of theirs; the first read 173 ps of
# clock slew at TT at sign-off against 60. A leaf of the same tree is one
# whose net carries the same name after its number (clknet_leaf_N_<root>),
# so it has the same root and the same clock gating, and its arrival differs
# only by the leaves' skew. Run once the tree is built, before timing repair.
# Environment: CTS_FAR_SINK_UM (the largest distance kept, in um).

proc far_sinks_point { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc far_sinks_rehome { limit_um } {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit_um]

  # leaf nets by tree, with the point of their driver's output
  set leaves [dict create]
  foreach net [$block getNets] {
    if { ![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    dict lappend leaves $tree [list $net {*}[far_sinks_point $driver]]
  }

  set moved {}
  dict for {tree entries} $leaves {
    foreach entry $entries {
      lassign $entry net dx dy
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if { [[$iterm getMTerm] getName] != "CLK" || ![regexp {^(SDF|DFF)} $master] } {
          continue
        }
        lassign [far_sinks_point $iterm] x y
        set distance [expr { abs($x - $dx) + abs($y - $dy) }]
        if { $distance <= $limit } {
          continue
        }
        set best $net
        set best_distance $distance
        foreach other $entries {
          lassign $other other_net ox oy
          set d [expr { abs($x - $ox) + abs($y - $oy) }]
          if { $d < $best_distance } {
            set best $other_net
            set best_distance $d
          }
        }
        if { $best != $net } {
          $iterm disconnect
          $iterm connect $best
          lappend moved [format "%s from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
            [$net getName] [ord::dbu_to_microns $distance] [$best getName] [ord::dbu_to_microns $best_distance]]
        }
      }
    }
  }
  utl::info FLW 954 "register clock pins more than $limit_um um from their leaf buffer moved to a nearer leaf of their tree: [llength $moved]"
  foreach line $moved {
    utl::info FLW 954 "  $line"
  }
  return [llength $moved]
}
