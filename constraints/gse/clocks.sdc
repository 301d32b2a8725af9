# core and ring clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Early derate on the slices' timing views. A view gives each clock-to-output
# arc the late arrival only (write_timing_model), so hold through it would
# count the late path: at FF the top's sign-off of the f624828 build read
# g_row[0].u_drain_spine.merged[0][276] at +7.2 ps where flat timing read
# -3.1 ps. Without derates, the slice's early arrival at an output is at
# least 0.9313 of the late one (SS, dr_valid; 0.9325 at TT and 0.9366 at FF),
# taken at an 8 ps clock edge against the view's 30 ps, in the views of the
# f624828 slice written by flow/scripts/views.tcl. That script fails the views
# when this value is over the global early derate times its ratio. The flat
# netlist has no view, so nothing matches there and the global derate stands.
set block_view_early_derate 0.88
set block_views [get_lib_cells -quiet */gse_slice]
if { [llength $block_views] > 0 } {
  set_timing_derate -cell_delay -early $block_view_early_derate $block_views
}
