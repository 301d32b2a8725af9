read_db $::env(IMAGE_ODB)

# The viewer cannot hide nets without the GUI, so for a placement picture
# the supply wires and pins are removed from this session's copy.
if { $::env(IMAGE_GRID) == 0 } {
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
