include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk)

TOP_DIR := $(FLOW_DIR)/gse

export DESIGN_NAME = gse
export DESIGN_NICKNAME = gse

# the slice is a hardened block, so its RTL stays out
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/gse_pkg.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/gse/flow.sdc

# slice views
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/views/gse_slice
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/gse_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/gse_slice_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/gse_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/gse_slice_fast.lib

# the routed slice's layout, merged into the top's GDS
SLICE_GDS ?= $(PROJECT_ROOT)/build/flow/results/asap7/gse_slice/base/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)

# outline
# Two rows of NUM_SLICES / 2 slices, 10 um channels between them, a 70 um
# spine between the rows and 5.4 um from the die edge to the core, on which
# the slices stand. Each channel is allowed 0.5 um more and the spine 0.54 um
# more, since the slices stand on a 0.432 x 0.54 um grid; the die is rounded
# up to that grid.
TOP_MARGIN = 5.4
TOP_COLUMNS := $(shell awk '$$3 == "NUM_SLICES" { print int($$5) / 2 }' $(PROJECT_ROOT)/rtl/gse_pkg.sv)
TOP_SLICE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(SLICE_VIEWS)/gse_slice.lef 2>/dev/null)
TOP_DIE := $(shell echo $(TOP_COLUMNS) $(TOP_SLICE_SIZE) $(TOP_MARGIN) | awk '{ \
  w = $$1 * $$2 + ($$1 - 1) * 10.5 + 2 * $$4; h = 2 * $$3 + 70.54 + 2 * $$4; \
  printf "%.3f %.3f", 0.432 * int(w / 0.432 + 0.999), 0.54 * int(h / 0.54 + 0.999) }')
export DIE_AREA = 0 0 $(TOP_DIE)
export CORE_AREA = $(TOP_MARGIN) $(TOP_MARGIN) $(shell echo $(TOP_DIE) $(TOP_MARGIN) | awk '{ printf "%.3f %.3f", $$1 - $$3, $$2 - $$3 }')

# floorplan hooks
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/slices.tcl
export IO_CONSTRAINTS = $(TOP_DIR)/pins.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/sources.tcl

# M7 is the top signal layer; M8 and M9 carry only the supply
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.55

# After global placement, as at the slice, with s_axis_tready moved to its
# pin too, although it also feeds the ingress control
# (flow/scripts/port_registers_shared.tcl)
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/post_global_place.tcl
export PORT_REGISTERS_SHARED = s_axis_tready

# repairs
# Long spine nets are buffered at 80% of the length at which the resizer's
# buffers meet the slew limit on the signal wire model, and every repair
# keeps 20% of slew and capacitance in hand for the routed parasitics.
export LONG_NET_FRACTION = 0.8
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# scan: chains 0 to 11 run through the slices
export SCAN_CHAINS_clk = 12
export SCAN_CHAINS_ring_clk = 13

# clock tree
# A trunk of BUFx16f (SLVT) runs from the clock port to a tap at each slice
# column, every tap behind two trunk buffers, with at most 100 um of wire
# between them. Each tap drives its slice clock pins and, behind a column
# delay, its share of the spine's registers and clock gates
# (flow/scripts/cts_trunk.tcl, cts_trunk_balance.tcl, and the specification,
# Clock tree of the top). Hold is repaired to 10 ps, which covers the
# difference between placement parasitics and extraction on a routed top,
# with the kit's hold buffers, which the platform's dont-use list bars with
# the other small cells: at the tree step of the 16214de placement HB4xp67
# took 2,025 cells where BUFx2 took 4,383.
export CTS_TRUNK_CLOCK = clk
export CTS_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export CTS_TRUNK_UM = 100
export CTS_TRUNK_DELAY_CELL = BUFx2_ASAP7_75t_SL
export CTS_TRUNK_SHARED = 0
export HOLD_SLACK_MARGIN = 10
export HOLD_REPAIR_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export CTS_BLOCK_VIEWS = $(SLICE_VIEWS)/gse_slice_slow.lib $(SLICE_VIEWS)/gse_slice_fast.lib
export CTS_BLOCK_CLOCK_PIN = clk
# Any slice clock wire longer than 80 um gets a BUFx16f (SLVT) driver
# (flow/scripts/cts_block_wires.tcl); the trunk's pin drivers stand beside
# the pins, so it adds none unless a repair moves them.
export CTS_BLOCK_WIRE_UM = 80
export CTS_BLOCK_WIRE_CELL = BUFx16f_ASAP7_75t_SL
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/pre_global_route.tcl

# Clock root nets are routed without the tree builder's double spacing: in
# the abac8d2 build the last markers of the top's route, and 301 of the 463
# that its hold ECO left, lay on them (flow/scripts/cts_repair.tcl).
export CTS_CLOCK_NDR = 0

# routing
# M7 is the only layer over the slices; the global router sees it only with
# M8 in its range (flow/scripts/grt_over_blocks.tcl)
export GRT_OVER_BLOCKS = 1
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/drt_layers.tcl

# the final report's drop analysis needs a resistance on the M8 and M9 straps
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/thick_layers_rc.tcl
