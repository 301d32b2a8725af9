# Chip area that yosys gives in synth_stat.txt for the level's top module,
# memory macros included, in um2. Returns an empty string when there is none.
proc synth_chip_area { path } {
  set file [open $path]
  set stat [read $file]
  close $file
  if { ![regexp {Chip area for (?:top )?module '\\?[^']*':\s+([0-9.eE+]+)} $stat -> area] } {
    return ""
  }
  return $area
}
