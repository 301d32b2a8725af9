FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7

# libraries
# LVT comes first, so flops and clock buffers are LVT. Repair may pick SLVT,
# which the specification limits to 25% of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export GDS_ALLOW_EMPTY = fake.*

# synthesis
# the stock adder map and the default abc pass inside synth give slow
# arithmetic at this clock, so both are left out
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan and grid
export MIN_ROUTING_LAYER = M2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl

# output port registers moved to their pins, then scan chains stitched on
# the global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/post_global_place.tcl

# clock tree
# Timing repair waits until the SDC has been read again on the built tree,
# because the port budgets count from the registers' mean clock arrival.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_macros_off.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)
# A register pin further than this from its leaf buffer moves to the nearest
# leaf of its tree (flow/scripts/cts_far_sinks.tcl).
export CTS_FAR_SINK_UM = 60

# reports
export SKIP_REPORT_METRICS = 0
