# Static drop of the two levels added up, per rail, at a multiple of the
# workload's power. Reads signoff's report.json of each level and the top's
# per-instance voltages. Environment: TOP_JSON, SLICE_JSON, TOP_IR_DIR,
# SLICE_PATTERN (a glob for the slice copies), NETS, SUPPLY_VOLTS, IR_SCALE
# and IR_LIMIT_PCT.
#
# signoff judges each level at the workload's own power. The solution is
# linear in the currents, so the drops are scaled by IR_SCALE here.

proc read_text { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# worst drop of a net in percent, from the ir check's item drop/NET
proc level_drop { json net } {
  if { ![file readable $json] } {
    return ""
  }
  set text [read_text $json]
  if { ![regexp "\"name\": *\"drop/$net\",\[^\}\]*?\"text\": *\"(\[0-9.eE+-\]+) %" $text -> value] } {
    return ""
  }
  return $value
}

set scale $::env(IR_SCALE)
set limit $::env(IR_LIMIT_PCT)
set volts $::env(SUPPLY_VOLTS)
set failures 0

puts [format "%-4s %10s %10s %10s %12s %10s" net top slice sum "x $scale" limit]
foreach net $::env(NETS) {
  set top [level_drop $::env(TOP_JSON) $net]
  set slice [level_drop $::env(SLICE_JSON) $net]
  if { $top == "" || $slice == "" } {
    puts "IR FAIL $net: no drop/$net figure in [expr { $top == "" ? $::env(TOP_JSON) : $::env(SLICE_JSON) }]"
    incr failures
    continue
  }

  # The top's drop under the slices, from its voltage file where that lists
  # them. Otherwise the top's worst drop anywhere stands in, which can only
  # overstate the sum.
  set csv [file join $::env(TOP_IR_DIR) $net.voltage.csv]
  set under ""
  if { [file readable $csv] } {
    set lines [split [string trim [read_text $csv]] \n]
    set header [split [lindex $lines 0] ,]
    set name_column [lsearch -exact $header Instance]
    set voltage_column [lsearch -exact $header Voltage]
    foreach line [lrange $lines 1 end] {
      set fields [split $line ,]
      set instance [string map {\\ {}} [lindex $fields $name_column]]
      if { ![string match $::env(SLICE_PATTERN) $instance] } {
        continue
      }
      set voltage [lindex $fields $voltage_column]
      set drop [expr { 100.0 * abs(($net == "VSS" ? 0.0 : $volts) - $voltage) / $volts }]
      if { $under == "" || $drop > $under } {
        set under $drop
      }
    }
  }
  if { $under == "" } {
    puts "note: $net: no slice instance in '$csv', so the top's worst drop is used"
    set under $top
  }

  set sum [expr { $under + $slice }]
  set scaled [expr { $sum * $scale }]
  puts [format "%-4s %9.3f%% %9.3f%% %9.3f%% %11.3f%% %9.3f%%" $net $under $slice $sum $scaled $limit]
  if { $scaled > $limit } {
    puts [format "IR FAIL %s: %.3f%% (%.1f mV) at %s times the workload, above %.3f%%" \
      $net $scaled [expr { 10.0 * $scaled * $volts }] $scale $limit]
    incr failures
  }
}

if { $failures > 0 } {
  puts "IR LEVELS FAIL: $failures rails"
  exit 1
}
puts "IR LEVELS PASS"
