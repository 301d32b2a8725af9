# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memory macros come with a typical view only, so their delays are derated
# by 10% at every corner.
set memory_macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -cell_delay -early 0.90 $memory_macros
set_timing_derate -cell_delay -late 1.10 $memory_macros
