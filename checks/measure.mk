# the project's own measurements on the final databases and sign-off outputs
MEASURE_DIR ?= $(BUILD)/checks
MEASURE_THREADS ?= 3
MEASURE_SLICE_DIR ?= $(FLOW_SLICE_RESULTS)
MEASURE_TOP_DIR ?= $(TOP_RESULTS)
MEASURE_SLICE_ODB ?= $(MEASURE_SLICE_DIR)/6_final.odb
MEASURE_TOP_ODB ?= $(MEASURE_TOP_DIR)/6_final.odb
MEASURE_SLICE_STAT ?= $(SLICE_SYNTH_STAT)
MEASURE_SLICE_SIGNOFF ?= $(BUILD)/signoff/gse_slice
MEASURE_TOP_SIGNOFF ?= $(BUILD)/signoff/gse

measure_openroad = openroad -exit -no_splash -threads $(MEASURE_THREADS)

.PHONY: check-measure check-outline check-slvt check-ir-levels check-flat-timing check-measure-faults check-flat-faults

check-measure: check-outline check-slvt check-ir-levels check-flat-timing

# the frozen outlines, x0 y0 x1 y1 in um (specification, "Outline and RTL
# freeze")
SLICE_EXPECT_DIE ?= 0 0 176.219 118.977
SLICE_EXPECT_CORE ?= 2.160 2.160 174.042 116.640
TOP_EXPECT_DIE ?= 0 0 560.736 319.680
TOP_EXPECT_CORE ?= 5.400 5.400 555.336 314.280
SLICE_TARGET_UTIL ?= 54
SLICE_UTIL_TOLERANCE ?= 1.0

outline = LEVEL=$(1) ODB=$(2) EXPECT_DIE='$(3)' EXPECT_CORE='$(4)' SYNTH_STAT=$(5) TARGET_UTIL=$(6) \
	UTIL_TOLERANCE=$(SLICE_UTIL_TOLERANCE) $(measure_openroad) checks/outline.tcl

check-outline:
	$(call outline,gse_slice,$(MEASURE_SLICE_ODB),$(SLICE_EXPECT_DIE),$(SLICE_EXPECT_CORE),$(MEASURE_SLICE_STAT),$(SLICE_TARGET_UTIL))
	$(call outline,gse,$(MEASURE_TOP_ODB),$(TOP_EXPECT_DIE),$(TOP_EXPECT_CORE),,)

# SLVT share of each level
SLVT_LIMIT ?= 25
slvt_share = LEVEL=$(1) ODB=$(2) SLVT_LIMIT=$(SLVT_LIMIT) $(measure_openroad) checks/slvt_share.tcl

check-slvt:
	$(call slvt_share,gse_slice,$(MEASURE_SLICE_ODB))
	$(call slvt_share,gse,$(MEASURE_TOP_ODB))

# static drop of both levels at 1.25 times the workload
IR_SCALE ?= 1.25
IR_LIMIT_PCT ?= 3.0
ir_levels = TOP_JSON=$(1) SLICE_JSON=$(2) TOP_IR_DIR=$(3) SLICE_PATTERN='*u_slice*' NETS='VDD VSS' SUPPLY_VOLTS=0.7 \
	IR_SCALE=$(IR_SCALE) IR_LIMIT_PCT=$(IR_LIMIT_PCT) tclsh checks/ir_levels.tcl

# Maps per rail from each level's final database, at signoff's power per
# instance and the memory model. IR_POWER=vectorless takes the timer's default
# activity instead, for a database that signoff has not measured.
IR_POWER ?= workload
IR_MAP_DIR = $(MEASURE_DIR)/ir_maps
IR_MAP_RESOLUTION ?= 0.2
SLICE_MACRO_MW ?= fakeram_256x64 2.5 fakeregfile_64x64 1.5 fakeregfile_32x46 1.0
slice_power_mw = $(shell sed -n 's/.*"power_mw": *\([0-9.eE+-]*\).*/\1/p' $(MEASURE_SLICE_SIGNOFF)/report.json 2>/dev/null | head -1)

ir_map = RC_FILE=$(FLOW_HOME)/platforms/asap7/setRC.tcl IR_NET=$(6) LEVEL=$(1) ODB=$(2) LIBS='$(call flow_libs,SLOW,$(1))' SDC=constraints/$(1)/func.sdc IR_POWER=$(IR_POWER) \
	POWER_TSV=$(3)/power/instances.tsv MACRO_MW="$(4)" IR_SCALE=$(IR_SCALE) SUPPLY_VOLTS=0.7 SOURCES=$(5) \
	MAP_DIR=$(IR_MAP_DIR)/$(1) IMAGE_RESOLUTION=$(IR_MAP_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit -threads $(MEASURE_THREADS) checks/ir_map.tcl

check-ir-levels:
	for net in VDD VSS; do $(call ir_map,gse_slice,$(MEASURE_SLICE_ODB),$(MEASURE_SLICE_SIGNOFF),$(SLICE_MACRO_MW),,$$net) || exit 1; done
	for net in VDD VSS; do $(call ir_map,gse,$(MEASURE_TOP_ODB),$(MEASURE_TOP_SIGNOFF),gse_slice $(or $(slice_power_mw),$$(cat $(IR_MAP_DIR)/gse_slice/power_mw.txt)),$(MEASURE_TOP_DIR)/gse_power_sources.toml,$$net) || exit 1; done
	$(call ir_levels,$(MEASURE_TOP_SIGNOFF)/report.json,$(MEASURE_SLICE_SIGNOFF)/report.json,$(MEASURE_TOP_SIGNOFF)/ir)

# flat timing, one session for each mode and corner
FLAT_DIR = $(MEASURE_DIR)/flat
FLAT_MODES ?= func shift mbist
FLAT_CORNERS ?= SS FF
FLAT_CLOCKS ?= propagated
FLAT_TOP_NETLIST ?= $(MEASURE_TOP_SIGNOFF)/layout/final.v
FLAT_SLICE_NETLIST ?= $(MEASURE_SLICE_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF_DIR ?= $(MEASURE_TOP_SIGNOFF)/parasitics
FLAT_SLICE_SPEF_DIR ?= $(MEASURE_SLICE_SIGNOFF)/parasitics
FLAT_TOP_TIMING_DIR ?= $(MEASURE_TOP_SIGNOFF)/timing
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).tsv))

# the flow's own Liberty lists, slice macros included, from ORFS itself
flow_libs = $(shell mkdir -p $(MEASURE_DIR)/orfs && MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(abspath $(MEASURE_DIR)/orfs) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(or $(2),gse_slice)/config.mk \
	print-$(1)_LIB_FILES | sed 's/^[A-Z_]*: //')
FLAT_SLOW_LIBS ?= $(call flow_libs,SLOW)
FLAT_FAST_LIBS ?= $(call flow_libs,FAST)

flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

$(FLAT_DIR)/%.tsv:
	mkdir -p $(FLAT_DIR)
	rm -f $@
	FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) \
	FLAT_LIBS='$(if $(filter FF,$(call flat_corner,$*)),$(FLAT_FAST_LIBS),$(FLAT_SLOW_LIBS))' \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_DIR)/$(call flat_corner,$*).spef \
	FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_DIR)/$(call flat_corner,$*).spef \
	FLAT_SDC=constraints/gse/$(call flat_mode,$*).sdc FLAT_CLOCKS=$(FLAT_CLOCKS) \
	FLAT_TOP_EFFECTIVE_SDC=$(FLAT_TOP_TIMING_DIR)/$(call flat_mode,$*)/$(call flat_corner,$*)/effective.sdc \
	FLAT_REPORT_DIR=$(FLAT_DIR) FLAT_ROWS=$@ sta -no_splash -threads 1 -exit checks/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 \
	  || { tail -3 $(FLAT_DIR)/$*.log; rm -f $@; exit 1; }

flat_table = FLAT_DIR=$(FLAT_DIR) FLAT_MODES='$(1)' FLAT_CORNERS='$(2)' \
	FLAT_TOP_JSON=$(MEASURE_TOP_SIGNOFF)/report.json FLAT_SLICE_JSON=$(MEASURE_SLICE_SIGNOFF)/report.json \
	sta -no_splash -exit checks/flat_timing.tcl

# A session that stops leaves no result, which the table counts as a failure,
# so every session is run before the table.
check-flat-timing:
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(MEASURE_THREADS) $(FLAT_SESSIONS); \
	sessions=$$?; \
	$(call flat_table,$(FLAT_MODES),$(FLAT_CORNERS)) > $(FLAT_DIR)/table.txt 2>&1; \
	table=$$?; \
	cat $(FLAT_DIR)/table.txt; \
	test $$sessions -eq 0 && test $$table -eq 0

# each check must fail on a bad input
FAULT_DIR = $(MEASURE_DIR)/faults
nudged = $(shell echo $(1) | awk '{ $$3 += 0.001; print }')

check-measure-faults:
	mkdir -p $(FAULT_DIR)
	if $(call outline,gse_slice,$(MEASURE_SLICE_ODB),$(call nudged,$(SLICE_EXPECT_DIE)),$(SLICE_EXPECT_CORE),,) \
	  > $(FAULT_DIR)/outline.log 2>&1; then echo "outline passed a die 1 nm off"; exit 1; fi
	grep -q "OUTLINE FAIL die" $(FAULT_DIR)/outline.log
	DAMAGE_IN=$(MEASURE_SLICE_ODB) DAMAGE_OUT=$(FAULT_DIR)/slvt.odb $(measure_openroad) tests/cases/measure_slvt_damage.tcl
	if $(call slvt_share,gse_slice,$(FAULT_DIR)/slvt.odb) > $(FAULT_DIR)/slvt.log 2>&1; then \
	  echo "SLVT share passed half the cells as SLVT"; exit 1; fi
	grep -q "SLVT FAIL" $(FAULT_DIR)/slvt.log
	if $(call ir_levels,tests/cases/measure_ir_top.json,tests/cases/measure_ir_slice.json,$(FAULT_DIR)) \
	  > $(FAULT_DIR)/ir.log 2>&1; then echo "IR levels passed 3.25%"; exit 1; fi
	grep -q "IR FAIL VDD" $(FAULT_DIR)/ir.log
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-flat-faults
	@echo "own measurements fail on bad inputs as they should"

# Flat timing on a slice SPEF with every capacitance a hundred times its size,
# on one whose stated net totals are twice what its nets hold (the sample
# check), on one cut short after half its nets (it still reads without an error),
# without a slice SPEF, and without the top's constraints as read.
flat_fault = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-flat-timing \
	FLAT_MODES=func FLAT_CORNERS=SS FLAT_DIR=$(FAULT_DIR)/flat_$(1) $(or $(2),FLAT_SLICE_SPEF_DIR=$(FAULT_DIR)/$(1)) \
	> $(FAULT_DIR)/flat_$(1).log 2>&1

check-flat-faults:
	mkdir -p $(FAULT_DIR)/capacitance $(FAULT_DIR)/truncated $(FAULT_DIR)/totals
	rm -rf $(FAULT_DIR)/missing
	sh tests/cases/measure_spef_damage.sh $(FLAT_SLICE_SPEF_DIR)/SS.spef $(FAULT_DIR)/capacitance/SS.spef
	sh tests/cases/measure_spef_totals.sh $(FLAT_SLICE_SPEF_DIR)/SS.spef $(FAULT_DIR)/totals/SS.spef
	sh tests/cases/measure_spef_truncate.sh $(FLAT_SLICE_SPEF_DIR)/SS.spef $(FAULT_DIR)/truncated/SS.spef
	if $(call flat_fault,capacitance); then echo "flat timing passed a slice with a hundred times its capacitance"; exit 1; fi
	grep -q "FLAT FAIL func SS: setup clk" $(FAULT_DIR)/flat_capacitance.log
	if $(call flat_fault,truncated); then echo "flat timing passed a slice SPEF with half its nets"; exit 1; fi
	grep -q "FLAT FAIL func SS: [1-9][0-9]* drivers without parasitics" $(FAULT_DIR)/flat_truncated.log
	if $(call flat_fault,totals); then echo "flat timing passed a slice SPEF whose totals disagree with its nets"; exit 1; fi
	grep -q "FLAT FAIL func SS: [1-9][0-9]* of [0-9]* sample nets hold another capacitance" $(FAULT_DIR)/flat_totals.log
	if $(call flat_fault,missing); then echo "flat timing passed without a slice SPEF"; exit 1; fi
	grep -q "FLAT FAIL func SS: missing or empty input" $(FAULT_DIR)/flat_missing.log
	if $(call flat_fault,reference,FLAT_TOP_TIMING_DIR=$(FAULT_DIR)/reference); then \
	  echo "flat timing passed without the top's budget reference"; exit 1; fi
	grep -q "FLAT FAIL func SS: missing or empty input .*effective.sdc" $(FAULT_DIR)/flat_reference.log
	@echo "flat timing fails on bad inputs as it should"
