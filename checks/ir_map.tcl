# Static drop map of one level per rail at IR_SCALE times its power, as a
# PNG for each net. Environment: LEVEL, ODB, LIBS, SDC, IR_POWER (workload or
# vectorless), POWER_TSV (signoff's power/instances.tsv), MACRO_MW (master and
# mW pairs added to each copy), IR_SCALE, SUPPLY_VOLTS, SOURCES (signoff's power sources
# file, or empty to feed over the block pins), MAP_DIR, IMAGE_RESOLUTION.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set scale $::env(IR_SCALE)
file mkdir $::env(MAP_DIR)

# the kit's resistances for the thick layers, which the platform leaves at zero
foreach {layer ohms} {M8 0.401 M9 0.401} {
  if { [$tech findLayer $layer] != "NULL" && [[$tech findLayer $layer] getResistance] == 0 } {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# power per instance
# With IR_POWER=vectorless the timer's default activity stands in for the
# workload, so those maps show where the drop lies, not how deep it is.
set watts [dict create]
if { $::env(IR_POWER) == "workload" } {
  set file [open $::env(POWER_TSV)]
  gets $file
  while { [gets $file line] >= 0 } {
    set fields [split $line \t]
    dict set watts [lindex $fields 0] [lindex $fields 5]
  }
  close $file
} else {
  source $::env(SDC)
  foreach inst [get_cells *] {
    dict set watts [get_full_name $inst] [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  }
}
set macro_mw [dict create {*}$::env(MACRO_MW)]
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set power [expr { [dict exists $watts $name] ? [dict get $watts $name] : 0.0 }]
  set master [[$inst getMaster] getName]
  if { [dict exists $macro_mw $master] } {
    set power [expr { $power + [dict get $macro_mw $master] / 1e3 }]
  }
  set power [expr { $power * $scale }]
  set total [expr { $total + $power }]
  psm::set_inst_power $inst [sta::cmd_scene] $power
}
puts [format "%s: %.2f mW at %s times the %s power" $::env(LEVEL) [expr { $total * 1e3 }] $scale $::env(IR_POWER)]
set file [open $::env(MAP_DIR)/power_mw.txt w]
puts $file [format %.3f [expr { $total * 1e3 / $scale }]]
close $file

# feed points
# As in sign-off, the block pins become plain wires and each source point
# becomes a square pin the width of the strap under it.
set points [dict create]
if { $::env(SOURCES) != "" } {
  set file [open $::env(SOURCES)]
  set net_name ""
  while { [gets $file line] >= 0 } {
    if { [regexp {^sources\.(\w+)} $line -> net_name] } {
      continue
    }
    if { [regexp {\["(\w+)", *([0-9.]+), *([0-9.]+)\]} $line -> layer x y] } {
      dict lappend points $net_name [list $layer $x $y]
    }
  }
  close $file
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { [dict exists $points $net_name] } {
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
      }
    }
    set port [lindex [$net getBTerms] 0]
    if { $port == "" } {
      set port [odb::dbBTerm_create $net ${net_name}_bump]
    }
    set pin [odb::dbBPin_create $port]
    foreach point [dict get $points $net_name] {
      lassign $point layer_name x y
      set x [expr { round($x * $dbu) }]
      set y [expr { round($y * $dbu) }]
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if { [$box isVia] || [[$box getTechLayer] getName] != $layer_name } {
            continue
          }
          if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
            set half [expr { min([$box getDX], [$box getDY]) / 2 }]
            set x [expr { min(max($x, [$box xMin] + $half), [$box xMax] - $half) }]
            set y [expr { min(max($y, [$box yMin] + $half), [$box yMax] - $half) }]
            odb::dbBox_create $pin [$tech findLayer $layer_name] [expr { $x - $half }] [expr { $y - $half }] [expr { $x + $half }] [expr { $y + $half }]
            break
          }
        }
      }
    }
    $pin setPlacementStatus FIRM
  }
}

# drop and maps at the specification's supply, whatever the libraries state
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" } {
    set_pdnsim_net_voltage -net [$net getName] -voltage $::env(SUPPLY_VOLTS)
  } elseif { [$net getSigType] == "GROUND" } {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}
# The heat map reads the solver's last results of its net, so every net is
# solved before any picture is saved.
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $::env(MAP_DIR)/$net_name.voltage.csv
}
foreach net_name {VDD VSS} {
  gui::set_heatmap IRDrop Net $net_name
  gui::set_heatmap IRDrop rebuild
  save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {"Heat Maps/IR Drop" true} \
    $::env(MAP_DIR)/$::env(LEVEL)_$net_name.png
}
