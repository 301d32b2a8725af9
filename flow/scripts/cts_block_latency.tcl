# Register tree against the hardened blocks' own insertion delay.
#
# The tree builder clocks a block's pin early by the block's insertion delay
# and delays the register tree to match, with a chain of delay buffers at the
# root of the register tree. On the top's first tree on the routed slice's
# views it overshot: the top's registers were clocked about 340 ps after the
# slices' pins at the slow corner and 290 ps at the fast one, where the
# slice's registers follow its pin by a mean of 252 and 165 ps, and hold
# repair on slice-to-top paths ran out of buffers.
#
# Here delay buffers are taken out of that chain until the top's mean register
# arrival lies as far ahead of the blocks' registers at the slow corner as it
# lies behind them at the fast one: late top registers cost hold at the fast
# corner, early ones cost setup at the slow one. A block's registers are
# taken at the mean arrival of its clock pins plus its mean insertion delay,
# the mean of the min_clock_tree_path and max_clock_tree_path rise values of
# its clock pin in its Liberty view of that corner. Arrivals are on placement
# parasitics: the late ones at the slow corner, the early ones at the fast.
# Environment: CTS_BLOCK_VIEWS (the block's slow and fast Liberty views),
# CTS_BLOCK_CLOCK_PIN (its clock pin), CTS_BLOCK_CLOCK (the clock).

proc block_insertion_ps { lib_file clock_pin } {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first "pin(\"$clock_pin\")" $text]
  if { $start < 0 } {
    utl::error FLW 960 "no pin $clock_pin in $lib_file"
  }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $start]
    set rise [string first "cell_rise" $text $at]
    if { $at < 0 || ![regexp -start $rise {values\("([0-9.eE+-]+)"\)} $text -> value] } {
      utl::error FLW 961 "no $kind rise on $clock_pin in $lib_file"
    }
    lappend values $value
  }
  return [expr { ([lindex $values 0] + [lindex $values 1]) / 2.0 }]
}

proc mean_arrival { pins property } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin $property]
    if { $arrival != "" } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  if { $count == 0 } {
    return ""
  }
  return [expr { $sum / $count }]
}

set clock_name $::env(CTS_BLOCK_CLOCK)
lassign $::env(CTS_BLOCK_VIEWS) slow_view fast_view
set insertion_slow [block_insertion_ps $slow_view $::env(CTS_BLOCK_CLOCK_PIN)]
set insertion_fast [block_insertion_ps $fast_view $::env(CTS_BLOCK_CLOCK_PIN)]
set block [ord::get_db_block]

set block_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && ![string match {fake*} [[$inst getMaster] getName]] } {
    lappend block_pins [get_pins "[$inst getName]/$::env(CTS_BLOCK_CLOCK_PIN)"]
  }
}

# the delay chain ahead of the register tree's root buffer
set root [$block findInst "clkbuf_regs_0_${clock_name}"]
set chain {}
if { $root != "NULL" } {
  set net [[$root findITerm A] getNet]
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match {delaybuf_*} [[$driver getInst] getName]] } {
      break
    }
    set chain [linsert $chain 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set registers {}
foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
  if { ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
    lappend registers $pin
  }
}
if { [llength $block_pins] == 0 || [llength $chain] == 0 || [llength $registers] == 0 } {
  utl::warn FLW 962 "block latency: [llength $block_pins] block pins, [llength $chain] delay buffers; nothing changed"
} else {
  set chain_in [get_pins "[[lindex $chain 0] getName]/A"]
  set chain_out [get_pins "[[lindex $chain end] getName]/Y"]
  set excess 0.0
  set per_buffer 0.0
  foreach {corner property insertion} [list slow arrival_max_rise $insertion_slow fast arrival_min_rise $insertion_fast] {
    set late [expr { [mean_arrival $registers $property] - [mean_arrival $block_pins $property] - $insertion }]
    set delay [expr { ([get_property $chain_out $property] - [get_property $chain_in $property]) / [llength $chain] }]
    utl::info FLW 963 [format "block latency, %s: %d registers %.1f ps behind %d blocks' registers (insertion %.1f ps); delay buffers of %.1f ps" \
      $corner [llength $registers] $late [llength $block_pins] $insertion $delay]
    set excess [expr { $excess + $late }]
    set per_buffer [expr { $per_buffer + $delay }]
  }
  set count [expr { min([llength $chain], max(0, int(round($excess / $per_buffer)))) }]
  utl::info FLW 964 "block latency: $count of [llength $chain] delay buffers taken out"
  if { $count > 0 } {
    set removed [lrange $chain end-[expr { $count - 1 }] end]
    set feed [[[lindex $removed 0] findITerm A] getNet]
    set root_input [$root findITerm A]
    $root_input disconnect
    foreach inst $removed {
      set out [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if { $out != "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0 } {
        odb::dbNet_destroy $out
      }
    }
    $root_input connect $feed
    estimate_parasitics -placement
    foreach {corner property insertion} [list slow arrival_max_rise $insertion_slow fast arrival_min_rise $insertion_fast] {
      utl::info FLW 965 [format "block latency, %s: registers now %.1f ps behind" $corner \
        [expr { [mean_arrival $registers $property] - [mean_arrival $block_pins $property] - $insertion }]]
    }
  }
}
