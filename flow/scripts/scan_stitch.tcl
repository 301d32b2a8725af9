# Scan chains are stitched after global placement, in a serpentine over the
# placed flops. Each clock domain gets its own chains, listed by number in
# SCAN_CHAINS_<clock port>, so no chain changes clock and none needs a lockup
# latch. Flops behind a clock gate count as the gate's clock. A
# synchroniser's first stage is stitched straight into its second stage, so
# that its output still feeds nothing but that stage.

set block [ord::get_db_block]
set scan_band [ord::microns_to_dbu 5.4]

proc clock_root { net } {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^ICG} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if { $net == "NULL" } {
      return ""
    }
  }
  return ""
}

proc output_net { inst } {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# the flop that a synchroniser's first stage feeds, through its reset gate
proc second_stage { inst } {
  set nets [list [output_net $inst]]
  foreach hop {0 1 2} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set load_inst [$load getInst]
        set master [$load_inst getMaster]
        if { [regexp {^SDF} [$master getName]] } {
          if { [[$load getMTerm] getName] == "D" } {
            return $load_inst
          }
          continue
        }
        if { [$master isBlock] } {
          continue
        }
        foreach pin [$load_inst getITerms] {
          if { [$pin isOutputSignal] && [$pin getNet] != "NULL" } {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# scan flops by clock, synchroniser pairs as one unit
set second_of [dict create]
set seconds [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {first_stage} [$inst getName]] || ![regexp {^SDF} [[$inst getMaster] getName]] } {
    continue
  }
  set partner [second_stage $inst]
  if { $partner == "" } {
    utl::error FLW 931 "synchroniser stage [$inst getName] feeds no second stage"
  }
  dict set second_of [$inst getName] $partner
  dict set seconds [$partner getName] 1
}

set units [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^SDF[HL]} [[$inst getMaster] getName]] || [dict exists $seconds [$inst getName]] } {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if { $clock == "" } {
    utl::error FLW 932 "no clock port found behind [$inst getName]"
  }
  set members [list $inst]
  if { [dict exists $second_of [$inst getName]] } {
    lappend members [dict get $second_of [$inst getName]]
  }
  lassign [$inst getLocation] x y
  set branch [[[$inst findITerm CLK] getNet] getName]
  dict lappend units $clock [list $x $y $members $branch]
}

# serpentine order in bands of five rows
# The flops of one clock gate are kept together, because a hop between gated
# and free branches of the tree sees their skew and needs hold buffers.
proc serpentine { units band } {
  set keyed {}
  foreach unit $units {
    lassign $unit x y members branch
    set row [expr { $y / $band }]
    set key [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $key $unit $branch]
  }
  set ordered {}
  foreach entry [lsort -index 3 [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc distance { point unit } {
  lassign $point px py
  lassign $unit x y
  return [expr { abs($px - $x) + abs($py - $y) }]
}

proc port_point { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 933 "no port $port"
  }
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc port_net { port } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${port}_scan"]
    $bterm connect $net
  }
  return $net
}

# scan_out ports leave their tie cells
proc free_output_port { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return
  }
  $bterm disconnect
  if { [llength [$net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [regexp {^TIE} [[$inst getMaster] getName]] } {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $net
    }
  }
}

set stitched 0

dict for {clock clock_units} $units {
  set variable SCAN_CHAINS_$clock
  if { ![info exists ::env($variable)] } {
    utl::error FLW 934 "$variable is not set, and [llength $clock_units] scan units run on $clock"
  }
  set chains $::env($variable)
  set ordered [serpentine $clock_units $scan_band]
  set count [llength $ordered]
  set per_chain [expr { ($count + [llength $chains] - 1) / [llength $chains] }]

  set index 0
  foreach chain $chains {
    set piece [lrange $ordered [expr { $index * $per_chain }] [expr { ($index + 1) * $per_chain - 1 }]]
    incr index
    if { [llength $piece] == 0 } {
      utl::error FLW 935 "scan chain $chain on $clock is empty"
    }

    # start at the end nearer to scan_in
    set start [port_point "scan_in\[$chain\]"]
    if { [distance $start [lindex $piece end]] < [distance $start [lindex $piece 0]] } {
      set piece [lreverse $piece]
    }

    set previous_net [port_net "scan_in\[$chain\]"]
    set length 0
    foreach unit $piece {
      foreach inst [lindex $unit 2] {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous_net
        set previous_net [output_net $inst]
        incr length
      }
    }

    free_output_port "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $previous_net
    incr stitched $length
    utl::info FLW 936 "scan chain $chain on $clock: $length flops"
  }
}

utl::info FLW 937 "scan flops stitched: $stitched"
