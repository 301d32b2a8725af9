TOP_WORK ?= $(FLOW_ROOT)/build/topflow
TOP_CORES ?= 10
SLICE_VIEW_DIR ?= $(FLOW_ROOT)/build/views/gse_slice

top_run = mkdir -p $(TOP_WORK) && cd $(TOP_WORK) && \
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' SET_RC_TCL=$(FLOW_RC) SLICE_VIEWS=$(SLICE_VIEW_DIR) SLICE_GDS=$(FLOW_SLICE_RESULTS)/6_final.gds \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk $(TOP_ARGS)

# slice views
# Taken from the slice's final database once it exists, else from its
# placement. Each corner is written in an openroad session of its own.
SLICE_VIEW_ODB ?= $(firstword $(wildcard $(FLOW_SLICE_RESULTS)/6_final.odb) $(FLOW_SLICE_RESULTS)/3_place.odb)
SLICE_VIEW_LEF = $(SLICE_VIEW_DIR)/gse_slice.lef

# The views are taken at a 30 ps edge on the clock port, about what the
# top's clock tree gives the slices' clock pins (flow/scripts/cts_block_wires.tcl),
# and hold the top to the specification's clock-pin slew of 60 ps there.
VIEW_CLOCK_SLEW ?= 30
VIEW_CLOCK_MAX_SLEW ?= 60
# The early clock-to-output arrivals are measured at a faster edge than the
# top gives any slice clock pin (10.3 ps at the least, at FF, in the top of
# the f624828 build), and the top's early derate on the views is checked
# against them (flow/scripts/views.tcl).
VIEW_CLOCK_MIN_SLEW ?= 8
VIEW_EARLY_DERATE_SDC = $(FLOW_ROOT)/constraints/gse/clocks.sdc
# early views for hold beside the late ones; CI's views feed only the top's
# synthesis and leave them out
VIEW_EARLY ?= 1
slice_view = $(call top_run,gse_slice) run \
	RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$(1) \
	VIEW_ODB=$(SLICE_VIEW_ODB) VIEW_SDC=$(FLOW_ROOT)/constraints/gse_slice/flow.sdc \
	VIEW_DIR=$(SLICE_VIEW_DIR) VIEW_CORNER=$(1) VIEW_LEF=$(2) VIEW_SLICE_PINS=1 \
	VIEW_CLOCK_SLEW=$(VIEW_CLOCK_SLEW) VIEW_CLOCK_MAX_SLEW=$(VIEW_CLOCK_MAX_SLEW) \
	VIEW_CLOCK_MIN_SLEW=$(VIEW_CLOCK_MIN_SLEW) VIEW_EARLY_DERATE_SDC=$(VIEW_EARLY_DERATE_SDC) VIEW_EARLY=$(VIEW_EARLY)

.PHONY: slice-views top-synth top-floorplan top-place top-finish top-images top-congestion handoff

slice-views: $(SLICE_VIEW_LEF)
	@echo "slice views in $(SLICE_VIEW_DIR)"

# the LEF comes last, so an interrupted run leaves the views out of date
$(SLICE_VIEW_LEF): $(SLICE_VIEW_ODB) $(FLOW_ROOT)/flow/scripts/views.tcl $(FLOW_ROOT)/flow/top.mk $(wildcard $(FLOW_ROOT)/constraints/gse_slice/*.sdc) $(VIEW_EARLY_DERATE_SDC)
	$(call slice_view,slow,0)
	$(call slice_view,typical,0)
	$(call slice_view,fast,1)

# top stages
top-synth: $(SLICE_VIEW_LEF)
	$(call top_run,gse) synth

top-floorplan: $(SLICE_VIEW_LEF)
	$(call top_run,gse) floorplan

top-place: $(SLICE_VIEW_LEF)
	$(call top_run,gse) place

top-finish: $(SLICE_VIEW_LEF)
	$(call top_run,gse) finish

# one ORFS step again, without checking the steps before it
top-do-%:
	$(call top_run,gse) do-$*

# pictures without the GUI
TOP_RESULTS = $(TOP_WORK)/results/asap7/gse/base
top_image = cd $(TOP_WORK) && IMAGE_ODB=$(1) IMAGE_PNG=$(2) IMAGE_GRID=$(3) IMAGE_RESOLUTION=$(4) \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(TOP_CORES) -exit $(FLOW_ROOT)/flow/scripts/images.tcl

top-images:
	$(call top_image,$(TOP_RESULTS)/2_floorplan.odb,$(TOP_WORK)/gse_floorplan.png,1,0.5)
	$(call top_image,$(TOP_RESULTS)/3_place.odb,$(TOP_WORK)/gse_place.png,0,0.2)
	$(call top_image,$(TOP_RESULTS)/6_final.odb,$(TOP_WORK)/gse_final.png,0,0.5)

# hold endpoints of the routed top by class, against a sign-off run's
# parasitics of the same layout (flow/scripts/hold_classes.tcl)
HOLD_CLASSES_ODB ?= $(TOP_RESULTS)/6_final.odb
HOLD_CLASSES_SIGNOFF ?= $(BUILD)/signoff_eco/gse
HOLD_CLASSES_OUT ?= $(BUILD)/hold_classes
hold_classes = $(call top_run,gse) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/hold_classes.tcl \
	RUN_LOG_NAME_STEM=hold_classes_$(1) HOLD_CORNER=$(1) HOLD_ODB=$(HOLD_CLASSES_ODB) \
	HOLD_SPEF=$(abspath $(HOLD_CLASSES_SIGNOFF))/parasitics/$(2).spef HOLD_ROOT=$(FLOW_ROOT) \
	HOLD_SDC=constraints/gse/func.sdc HOLD_SLACK_PS=60 HOLD_OUT=$(abspath $(HOLD_CLASSES_OUT))/$(2)

.PHONY: top-hold-classes
top-hold-classes:
	mkdir -p $(HOLD_CLASSES_OUT)
	$(call hold_classes,slow,SS)
	$(call hold_classes,fast,FF)
	python3 flow/scripts/hold_classes.py 0.95 1.05 10 $(HOLD_CLASSES_OUT)/SS $(HOLD_CLASSES_OUT)/FF | tee $(HOLD_CLASSES_OUT)/classes.txt

# the global-route congestion map of the top, on its database after global
# routing and its repairs
top-congestion:
	cd $(TOP_WORK) && IMAGE_ODB=$(TOP_RESULTS)/5_1_grt.odb IMAGE_PNG=$(TOP_WORK)/gse_congestion.png IMAGE_RESOLUTION=0.5 \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(TOP_CORES) -exit $(FLOW_ROOT)/flow/scripts/congestion_map.tcl

# hand-off views of both levels: GDS, LEF, a late and an early Liberty view
# at each corner, netlist, the SPEF of each extraction corner and one SDC for
# each mode
HANDOFF_DIR ?= $(FLOW_ROOT)/build/handoff
HANDOFF_SIGNOFF ?= $(FLOW_ROOT)/build/signoff
HANDOFF_CORNERS = SS TT FF
TOP_VIEW_DIR = $(HANDOFF_DIR)/gse

# The top's early views hold for edges from VIEW_CLOCK_MIN_SLEW to
# VIEW_CLOCK_MAX_SLEW at its clock pins, as the slice's do.
top_view = $(call top_run,gse) run \
	RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$(1) \
	VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_SDC=$(FLOW_ROOT)/constraints/gse/flow.sdc \
	VIEW_DIR=$(TOP_VIEW_DIR) VIEW_CORNER=$(1) VIEW_LEF=$(2) \
	VIEW_CLOCK_SLEW=$(VIEW_CLOCK_SLEW) VIEW_CLOCK_MAX_SLEW=$(VIEW_CLOCK_MAX_SLEW) VIEW_CLOCK_MIN_SLEW=$(VIEW_CLOCK_MIN_SLEW) \
	VIEW_BLOCK_LIB=$(SLICE_VIEW_DIR)/gse_slice_$(1).lib VIEW_BLOCK_CLOCK_PIN=clk

# The parasitics are sign-off's own extraction, so sign-off of the level must
# have run on this layout. The project's SDC files stay out, because they
# source /opt/signoff/sdc.tcl, which exists only on the build machine.
handoff_copy = rm -rf $(2) && mkdir -p $(2) && \
	cp $(1)/6_final.gds $(2)/$(3).gds && cp $(1)/6_final.v $(2)/$(3).v && \
	for corner in $(HANDOFF_CORNERS); do \
	  spef=$(HANDOFF_SIGNOFF)/$(3)/parasitics/$$corner.spef; \
	  if [ ! -f $$spef ]; then echo "no $$spef: run sign-off of $(3) before the hand-off"; exit 1; fi; \
	  if [ ! $$spef -nt $(1)/6_final.odb ]; then echo "$$spef is older than $(1)/6_final.odb: run sign-off of $(3) again"; exit 1; fi; \
	  cp $$spef $(2)/$(3)_$$corner.spef || exit 1; \
	done

# The port delays that at_mean_arrival gives count from a register's clock pin
# in the routed tree, so each mode's written constraints hold for this routed
# netlist only.
handoff_sdc = $(call top_run,$(1)) run \
	RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$(2) \
	HANDOFF_ODB=$(3)/6_final.odb HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_SS.spef \
	HANDOFF_ROOT=$(FLOW_ROOT) HANDOFF_MODE=$(2) HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc

handoff: $(SLICE_VIEW_LEF)
	$(call handoff_copy,$(FLOW_SLICE_RESULTS),$(HANDOFF_DIR)/gse_slice,gse_slice)
	cp $(SLICE_VIEW_DIR)/*.lef $(SLICE_VIEW_DIR)/*.lib $(HANDOFF_DIR)/gse_slice/
	$(call handoff_sdc,gse_slice,func,$(FLOW_SLICE_RESULTS))
	$(call handoff_sdc,gse_slice,shift,$(FLOW_SLICE_RESULTS))
	$(call handoff_sdc,gse_slice,mbist,$(FLOW_SLICE_RESULTS))
	$(call handoff_copy,$(TOP_RESULTS),$(TOP_VIEW_DIR),gse)
	$(call top_view,slow,0)
	$(call top_view,typical,0)
	$(call top_view,fast,1)
	$(call handoff_sdc,gse,func,$(TOP_RESULTS))
	$(call handoff_sdc,gse,shift,$(TOP_RESULTS))
	$(call handoff_sdc,gse,mbist,$(TOP_RESULTS))

# the bumps as sign-off's power.sources, copied from the top's floorplan
# (flow/gse/sources.tcl writes them) into signoff/gse.sources.toml
.PHONY: top-sources
top-sources:
	{ echo "# Generated by flow/gse/sources.tcl in the top's floorplan (POST_PDN_TCL), copied"; \
	  echo "# from the top run's results folder by make top-sources; do not edit."; \
	  cat $(TOP_RESULTS)/gse_power_sources.toml; } > $(FLOW_ROOT)/signoff/gse.sources.toml

.PHONY: top-eco
top-eco:
	$(call eco_run,gse,$(TOP_RESULTS),top_run)

# Hold ECO on the routed top from sign-off's own figures of every mode
# (flow/scripts/eco_hold.tcl): ECO_HOLD_SIGNOFF is a sign-off run of this
# layout with parasitics and timing. The routed fill stage is kept as
# 6_1_fill_route.odb, and the final report and GDS are written again.
ECO_HOLD_SIGNOFF ?= $(ECO_SIGNOFF)/gse
# the modes that sign-off times, each read with constraints/gse/MODE.sdc. The
# ECO stops on a mode that sign-off timed and this list leaves out.
ECO_HOLD_MODES ?= func shift mbist
ECO_HOLD_INPUT ?= 6_1_fill_route.odb
ECO_HOLD_DRY_RUN ?= 0
# the slew limit of 320 ps with 20 ps in hand
ECO_HOLD_MAX_SLEW ?= 300
# the buffer that splits a net whose far pins stay over the slew limit
ECO_SLEW_CELL ?= BUFx4f_ASAP7_75t_SL
# SLVT hold buffers for each endpoint at most. With 3, the ECO of the ec78e7f
# build left 60 s_axis endpoints estimated under the hold margin (sign-off
# then gave -5.1 ps on 51), each with 30 to 40 ps of setup still in hand at
# SS, where one of these buffers costs about 18 ps; a buffer that would take
# setup under its margin is taken out again (flow/scripts/eco_hold.tcl).
ECO_HOLD_MAX_ADDED ?= 8
# setup that each endpoint keeps at SS (ns)
ECO_HOLD_SETUP_MARGIN ?= 0.003
# iterations of the ECO's detailed route; markers left after them go to the
# marker route (top-eco-ndr-route), which routes their nets again from scratch
ECO_HOLD_DROUTE_END_ITER ?= 16
.PHONY: top-eco-hold
top-eco-hold:
	cp -n $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill_route.odb
	$(call top_run,gse) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=eco_hold \
	ECO_ODB=$(TOP_RESULTS)/$(ECO_HOLD_INPUT) ECO_OUT=$(TOP_RESULTS)/6_1_fill.odb \
	ECO_SPEF_DIR=$(ECO_HOLD_SIGNOFF)/parasitics ECO_TIMING_DIR=$(ECO_HOLD_SIGNOFF)/timing \
	ECO_ROOT=$(FLOW_ROOT) ECO_MODE_SDC='$(foreach mode,$(ECO_HOLD_MODES),$(mode) constraints/gse/$(mode).sdc)' ECO_HOLD_MARGIN=0.002 ECO_SETUP_MARGIN=$(ECO_HOLD_SETUP_MARGIN) \
	ECO_HOLD_CELL=BUFx2_ASAP7_75t_SL ECO_MAX_ADDED=$(ECO_HOLD_MAX_ADDED) ECO_MAX_SLEW=$(ECO_HOLD_MAX_SLEW) ECO_SLEW_CELL=$(ECO_SLEW_CELL) ECO_DRY_RUN=$(ECO_HOLD_DRY_RUN) \
	ECO_DROUTE_END_ITER=$(ECO_HOLD_DROUTE_END_ITER)
	[ "$(ECO_HOLD_DRY_RUN)" = 1 ] || { status=0; \
	  if grep -q "violation type" $(TOP_REPORTS)/eco_hold_drc.rpt; then $(MAKE) --no-print-directory top-eco-ndr-route || status=1; fi; \
	  $(call top_run,gse) do-6_report do-gds && exit $$status; }

# Markers that the hold ECO's route left: the nets of each lose their wires,
# clock root nets their non-default rule as well, and are routed again
# (flow/scripts/eco_ndr.tcl). top-eco-ndr writes the final report and GDS too.
TOP_REPORTS = $(TOP_WORK)/reports/asap7/gse/base
.PHONY: top-eco-ndr top-eco-ndr-route
top-eco-ndr-route:
	cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill_hold.odb
	$(call top_run,gse) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_ndr.tcl RUN_LOG_NAME_STEM=eco_ndr \
	ECO_ODB=$(TOP_RESULTS)/6_1_fill_hold.odb ECO_OUT=$(TOP_RESULTS)/6_1_fill.odb ECO_DRC_REPORT=$(TOP_REPORTS)/eco_hold_drc.rpt
	if grep -q "violation type" $(TOP_REPORTS)/eco_ndr_drc.rpt; then \
	  echo "the ECO route left markers: $$(grep -c 'violation type' $(TOP_REPORTS)/eco_ndr_drc.rpt)"; exit 1; fi

top-eco-ndr: top-eco-ndr-route
	$(call top_run,gse) do-6_report do-gds
