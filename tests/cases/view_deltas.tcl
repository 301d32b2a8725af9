# The derate correction of the timing views (flow/scripts/views.tcl) on a
# small Liberty file: each input's setup and hold constraints grow by its
# deltas, the clock pin gets its max_transition and its clock-tree paths
# and nothing else changes, and on a file whose constraints carry
# another timing type the correction finds none and the inputs are listed as
# missed. Run by tclsh with the path of views.tcl; the procedures are taken
# from it, so the test runs the code that writes the views.
set script [lindex $argv 0]
set in [open $script r]
set text [read $in]
close $in
foreach name {view_add_deltas view_missed_deltas view_clock_limit view_set_tree_paths view_early_ratio view_sdc_early_derates view_early_derate_short} {
  if { ![regexp "\nproc $name \{.*?\n\}\n" $text code] } {
    puts "VIEW DELTAS FAIL: no procedure $name in $script"
    exit 1
  }
  eval $code
}

set lib {library (t) {
  cell (t) {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("428.52151");
        }
        cell_fall(scalar) {
          values("459.58807");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("317.17944");
        }
        cell_fall(scalar) {
          values("345.37332");
        }
      }
    }
    pin("a[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("-2.50000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          index_1("1.00000, 2.00000");
          values("20.00000, 21.00000");
        }
      }
    }
    pin("y") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
          index_1("1.00000, 2.00000");
          values("100.00000, 110.00000");
        }
      }
    }
  }
}
}
set failed 0
proc expect { what got want } {
  if { $got ne $want } {
    puts "VIEW DELTAS FAIL: $what: $got, expected $want"
    set ::failed 1
  }
}

set file [file join [pwd] view_deltas_good.lib]
set out [open $file w]; puts -nonewline $out $lib; close $out
set deltas [dict create {a[0]} {3.0 1.5} y {0.0 0.0}]
set changed [view_add_deltas $file $deltas]
set in [open $file r]; set result [read $in]; close $in
expect "values changed" [dict get $changed {a[0]}] 4
expect "missed inputs" [view_missed_deltas $deltas $changed] {}
expect "hold rise" [regexp {values\("11.50000"\)} $result] 1
expect "hold fall" [regexp {values\("-1.00000"\)} $result] 1
expect "setup table" [regexp {values\("23.00000, 24.00000"\)} $result] 1
expect "index kept" [regexp -all {index_1\("1.00000, 2.00000"\)} $result] 2
expect "output arc kept" [regexp {values\("100.00000, 110.00000"\)} $result] 1
expect "clock pins" [view_clock_limit $file 60] 1
set in [open $file r]; set result [read $in]; close $in
expect "clock limit" [regexp {clock : true;\n\s*max_transition : 60.00000;} $result] 1
expect "tree path values" [view_set_tree_paths $file clk {100 200 110 210}] 4
set in [open $file r]; set result [read $in]; close $in
expect "tree paths" [regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("100.00000"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("110.00000"\);\s*\}\s*\}\s*timing\(\) \{\s*timing_sense : positive_unate;\s*timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("200.00000"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("210.00000"\);} $result] 1
expect "no tree paths on a data pin" [view_set_tree_paths $file {a[0]} {1 2 3 4}] 0

# a file whose constraints carry another timing type
set file [file join [pwd] view_deltas_bad.lib]
set out [open $file w]; puts -nonewline $out [string map {hold_rising hold_falling setup_rising setup_falling} $lib]; close $out
set changed [view_add_deltas $file $deltas]
expect "missed on the bad file" [view_missed_deltas $deltas $changed] [list {a[0]}]

# the early derate on block views: the smallest early/late ratio, read from
# arrivals in the order rise_early rise_late fall_early fall_late; an output
# that no clock reaches (an infinite arrival) is left out
set late [dict create a {190 200 195 210} b {90 100 95 100} c {1e30 1e30 1e30 1e30}]
set early [dict create a {185 201 186 209} b {96 100 94 100} c {1e30 1e30 1e30 1e30}]
set worst [view_early_ratio $early $late]
expect "worst ratio" [format %.4f [lindex $worst 0]] 0.8857
expect "worst output" [lrange $worst 1 2] {a fall}
expect "edges counted" [lindex $worst 5] 4
expect "no clocked output" [view_early_ratio [dict create c {1e30 1e30 1e30 1e30}] [dict create c {1e30 1e30 1e30 1e30}]] {}
set file [file join [pwd] view_derates_good.sdc]
set out [open $file w]; puts $out "set_timing_derate -early 0.95\nset_timing_derate -late 1.05\nset block_view_early_derate 0.84"; close $out
expect "derates read" [view_sdc_early_derates $file] {0.95 0.84}
expect "derate within the bound" [view_early_derate_short 0.95 0.84 [lindex $worst 0]] {}
expect "derate over the bound" [string match "*0.8500, is over 0.8414*" [view_early_derate_short 0.95 0.85 [lindex $worst 0]]] 1
set file [file join [pwd] view_derates_bad.sdc]
set out [open $file w]; puts $out "set_timing_derate -early 0.95"; close $out
expect "missing block derate" [catch { view_sdc_early_derates $file } message] 1
expect "missing block derate message" [string match "no block_view_early_derate*" $message] 1

if { $failed } { exit 1 }
puts "VIEW DELTAS PASS: constraints derated on the good file, the input missed on the bad one; the early derate on block views checked, and refused over its bound"
