FLOW_HOME ?= /opt/orfs/flow
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 10

# The platform assigns DONT_USE_CELLS itself, so the list is given on the
# command line. DFFHQx4 has no scan twin and would block the scan swap.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# the platform's wire estimates with clock nets on M5 and the M8 and M9 straps
# given a resistance; also set on the command line, over the platform's value
FLOW_RC = $(FLOW_ROOT)/flow/scripts/set_rc.tcl

# ORFS's makefile runs one target at a time: under CI's make -j3 it raced on
# 2_floorplan.sdc.
flow_run = mkdir -p $(FLOW_WORK) && cd $(FLOW_WORK) && \
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' SET_RC_TCL=$(FLOW_RC) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk $(FLOW_ARGS)

FLOW_SLICE_RESULTS = $(FLOW_WORK)/results/asap7/gse_slice/base

# slice-TARGET runs the ORFS target TARGET for the slice: slice-synth,
# slice-floorplan, slice-place, and slice-do-place to rerun a stage without
# checking the stages before it
.PHONY: slice-images

slice-%:
	$(call flow_run,gse_slice) $*

# pictures without the GUI, at 0.1 um a pixel
flow_image = cd $(FLOW_WORK) && IMAGE_ODB=$(1) IMAGE_PNG=$(2) IMAGE_GRID=$(3) IMAGE_RESOLUTION=0.1 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(FLOW_CORES) -exit $(FLOW_ROOT)/flow/scripts/images.tcl

slice-images:
	$(call flow_image,$(FLOW_SLICE_RESULTS)/2_floorplan.odb,$(FLOW_WORK)/gse_slice_floorplan.png,1)
	$(call flow_image,$(FLOW_SLICE_RESULTS)/3_place.odb,$(FLOW_WORK)/gse_slice_place.png,0)
	$(call flow_image,$(FLOW_SLICE_RESULTS)/6_final.odb,$(FLOW_WORK)/gse_slice_final.png,0)

# Timing ECO on the routed slice against sign-off's parasitics
# (flow/scripts/eco_timing.tcl); the routed fill stage is kept as
# 6_1_fill_route.odb, and the final report and GDS are written again.
ECO_SIGNOFF ?= $(abspath $(FLOW_ROOT)/build/signoff)
ECO_SETUP_MARGIN ?= 0.005
ECO_HOLD_MARGIN ?= 0.006
ECO_ROUTE ?= 0
ECO_MAX_SLEW ?= 320
# The slice's first rerouting ECO repaired slew with 10% in hand and left two
# pins at 0.379 ns at SS once routed.
ECO_SLEW_MARGIN ?= 30
# a later round starts from an earlier round's result (ECO_INPUT)
ECO_INPUT ?= 6_1_fill_route.odb
eco_run = cp -n $(2)/6_1_fill.odb $(2)/6_1_fill_route.odb && \
	$(call $(3),$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=eco \
	ECO_ODB=$(2)/$(ECO_INPUT) ECO_SPEF_DIR=$(ECO_SIGNOFF)/$(1)/parasitics \
	ECO_SDC=$(FLOW_ROOT)/constraints/$(1)/flow.sdc ECO_OUT=$(2)/6_1_fill.odb \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUTE=$(ECO_ROUTE) ECO_MAX_SLEW=$(ECO_MAX_SLEW) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) && \
	$(call $(3),$(1)) do-6_report do-gds

.PHONY: slice-eco
slice-eco:
	$(call eco_run,gse_slice,$(FLOW_SLICE_RESULTS),flow_run)
