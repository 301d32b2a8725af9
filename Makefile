# grid-sample engine: simulation, flow and sign-off entry points
BUILD ?= build
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
PROJECT_ROOT := $(abspath .)
.DEFAULT_GOAL := ci

include tb/bench.mk
include flow/flow.mk
include flow/top.mk
include checks/sims.mk
include checks/norm_equiv.mk
include checks/rtl_rules.mk
include checks/measure.mk
include checks/handoff.mk

.PHONY: signoff-verdicts own-checks ci check-view-deltas lint check-function check-function-slice check-function-top check-flow check-early check-early-slice check-early-top check-floorplan check-sanity check-rule-faults slice-build top-build signoff-slice signoff-top signoff

# The checks that every landing passes. Make starts them in the order given,
# and the slice's placement with the top's early check behind it is the
# longest chain, so the early checks come first.
ci: check-early check-function check-flow check-scan-en-early check-scan-en-fault check-norm-equiv check-norm-equiv-fault check-rtl-rules check-rtl-rules-fault check-view-deltas

# the derate correction that flow/scripts/views.tcl makes to the timing views,
# on a small Liberty file and on one whose constraints it cannot find
check-view-deltas:
	mkdir -p $(BUILD)/view_deltas && cd $(BUILD)/view_deltas && tclsh $(PROJECT_ROOT)/tests/cases/view_deltas.tcl $(PROJECT_ROOT)/flow/scripts/views.tcl

lint:
	verilator --lint-only -Wall --top-module gse $(RTL_FILES) $(SIM_MODELS)

# The two levels' function checks and the slice's placement share nothing, so
# CI runs them side by side (make -j3 ci).
check-function: check-function-top check-function-slice

check-function-slice:
	$(SIGNOFF) run signoff/gse_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/gse_slice.function

check-function-top:
	$(SIGNOFF) run signoff/gse.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/gse.function

# the slice through global placement, then the project's own rules on it
SLICE_GP_ODB = $(FLOW_SLICE_RESULTS)/3_3_place_gp.odb
SLICE_SYNTH_STAT = $(FLOW_WORK)/reports/asap7/gse_slice/base/synth_stat.txt

# CI places the slice without the flow's metrics reports, which no check
# reads and which take about a minute of its floorplan and placement. The
# databases are the same as with them.
$(SLICE_GP_ODB):
	$(call flow_run,gse_slice) SKIP_REPORT_METRICS=1 $(SLICE_GP_ODB)

# CI's openroad runs take four threads, fewer than a release build. The
# slice's global placement gives the same database at 3, 5 and 10 threads and
# takes about as long at each on an idle machine. Beside the function checks,
# ten threads slowed it more than four.
CI_CORES = 4
$(SLICE_GP_ODB) check-sanity check-rule-faults check-early-top: FLOW_CORES = $(CI_CORES)
check-early-top: TOP_CORES = $(CI_CORES)

check-flow: check-sanity check-floorplan check-rule-faults

sanity_run = $(call flow_run,gse_slice) run RUN_SCRIPT=$(PROJECT_ROOT)/checks/flow_sanity.tcl \
	RUN_LOG_NAME_STEM=sanity_$(1) SANITY_ODB=$(2) SANITY_SDC=$(3) LEGALIZE=1

check-sanity: $(SLICE_GP_ODB)
	$(call sanity_run,gp,3_3_place_gp.odb,2_floorplan.sdc)

floorplan_rules = LEVEL=$(1) ODB=$(2) LEGALIZE=1 CONFIG=flow/$(1)/config.mk TARGET_UTIL=54 SYNTH_STAT=$(3) \
	openroad -exit -no_splash -threads 2 checks/floorplan_rules.tcl

check-floorplan: $(SLICE_GP_ODB)
	$(call floorplan_rules,gse_slice,$(SLICE_GP_ODB),$(SLICE_SYNTH_STAT))

# each own check must fail on a damaged copy of its input
DAMAGED_ODB = $(FLOW_SLICE_RESULTS)/damaged_gp.odb
DAMAGED_SDC = $(FLOW_SLICE_RESULTS)/damaged.sdc

check-rule-faults: $(SLICE_GP_ODB)
	DAMAGE_IN=$(SLICE_GP_ODB) DAMAGE_OUT=$(DAMAGED_ODB) openroad -exit -no_splash -threads 2 tests/cases/damage_placed.tcl
	cp $(FLOW_SLICE_RESULTS)/2_floorplan.sdc $(DAMAGED_SDC)
	cat tests/cases/damage.sdc >> $(DAMAGED_SDC)
	if $(call floorplan_rules,gse_slice,$(DAMAGED_ODB),$(SLICE_SYNTH_STAT)) > $(BUILD)/rules_damaged.log 2>&1; then \
	  echo "floorplan rules passed a damaged placement"; exit 1; fi
	grep -q "RULE FAIL source_banks" $(BUILD)/rules_damaged.log
	if ($(call sanity_run,damaged,damaged_gp.odb,damaged.sdc)) > $(BUILD)/sanity_damaged.log 2>&1; then \
	  echo "flow sanity passed a damaged placement"; exit 1; fi
	for rule in "sdc:" "constrained:" "macro:" "supply:"; do \
	  grep -q "SANITY FAIL $$rule" $(BUILD)/sanity_damaged.log || { echo "no $$rule failure on the damaged input"; exit 1; }; done
	@echo "own checks fail on damaged inputs as they should"

check-early: check-early-top check-early-slice

check-early-slice: $(SLICE_GP_ODB)
	$(SIGNOFF) run signoff/gse_slice.toml --early $(SLICE_GP_ODB) -j $(SIGNOFF_CORES)

# The top is synthesised against the late views of the slice's global
# placement. The early check reads the top's netlist and not its database,
# and the top's flow stops once the netlist is written.
check-early-top: $(SLICE_GP_ODB)
	$(MAKE) slice-views SLICE_VIEW_ODB=$(SLICE_GP_ODB) TOP_CORES=$(TOP_CORES) VIEW_EARLY=0
	$(call top_run,gse) $(TOP_RESULTS)/1_2_yosys.v
	$(SIGNOFF) run signoff/gse.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_CORES)

# The whole build: each level to GDS, the command at both levels, the
# hand-off views with the command's parasitics and the project's own scripts.
# The top is built on the slice's views while the slice is signed off, and
# the top's sign-off waits for the slice's verdict, which it reads. It takes
# hours, so it runs outside CI. The command's verdict does not stop the
# hand-off or the own scripts.
# Each level's last violations are repaired on its routed database from a
# timing-only sign-off run: the slice by swaps within the cells' footprints
# (make slice-eco, ECO_ROUTE=0), the top by the hold and slew ECO. An ECO
# that fails leaves the routed database as it was: the level is signed off
# without it, and signoff-verdicts fails the run.
# Each stage of the whole build leaves a stamp in $(STAMPS) once it has
# finished, holding the commit that it was built from, so that a `make
# signoff` stopped part way continues in the same build folder from the first
# unfinished stage. A stamp of another commit, or of a work tree with changes,
# stops the run: empty $(STAMPS) (or the build folder) first. A stage stopped
# part way runs again from its start; an ECO stage then first puts back the
# routed database that it keeps (6_1_fill_route.odb) and writes the final
# report and GDS from it again, so that it starts from the layout it repairs.
STAMPS = $(BUILD)/stamps
COMMIT := $(shell git describe --always --dirty --abbrev=40 2>/dev/null)
stamp = mkdir -p $(STAMPS) && echo $(COMMIT) > $@
eco_restart = if [ -f $(2)/6_1_fill_route.odb ]; then \
	  cp $(2)/6_1_fill_route.odb $(2)/6_1_fill.odb && $(call $(3),$(1)) do-6_report do-gds; fi

slice-build: $(STAMPS)/slice-build
signoff-slice: $(STAMPS)/signoff-slice
top-build: $(STAMPS)/top-build
signoff-top: $(STAMPS)/signoff-top

$(STAMPS)/slice-build:
	$(call flow_run,gse_slice) finish
	$(call eco_restart,gse_slice,$(FLOW_SLICE_RESULTS),flow_run)
	$(SIGNOFF) run signoff/gse_slice.toml --only timing -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_eco/gse_slice || true
	rm -f $(BUILD)/eco_failed_gse_slice
	$(MAKE) slice-eco ECO_SIGNOFF=$(abspath $(BUILD)/signoff_eco) ECO_ROUTE=0 || \
	  { echo "slice ECO failed: the slice is signed off without it"; touch $(BUILD)/eco_failed_gse_slice; }
	$(stamp)

$(STAMPS)/signoff-slice: $(STAMPS)/slice-build
	$(SIGNOFF) run signoff/gse_slice.toml -j $(SIGNOFF_CORES) --record || true
	$(stamp)

$(STAMPS)/top-flow: $(STAMPS)/slice-build
	$(MAKE) slice-views
	$(MAKE) top-finish
	$(MAKE) top-sources
	$(stamp)

# The top's ECO runs a second round when a timing-only sign-off of the first
# round's layout fails its slack or electrical check, or gives no report. The
# first round's own estimate does not decide it: in the release build of
# f624828 that round left no endpoint outside its margins, but its route
# added coupling beside a long slice input net (net13949, 35.3 to 40.7 fF),
# whose load pin then read 0.354 ns of slew against 0.32 at sign-off. The
# decision is a file, so that make -n runs nothing.
ECO_HOLD_LOG = $(TOP_WORK)/logs/asap7/gse/base/eco_hold.log
ECO_SECOND = $(BUILD)/eco_second_gse
ECO_CHECKS_PASS = python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
  sys.exit(any(checks[name]["status"] != "pass" for name in ("slack", "electrical")))'
$(STAMPS)/top-build: $(STAMPS)/top-flow
	$(call eco_restart,gse,$(TOP_RESULTS),top_run)
	$(SIGNOFF) run signoff/gse.toml --only timing -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_eco/gse || true
	rm -f $(BUILD)/eco_failed_gse $(ECO_SECOND)
	$(MAKE) top-eco-hold ECO_SIGNOFF=$(abspath $(BUILD)/signoff_eco) || \
	  { echo "top hold ECO failed: the top is signed off without it"; touch $(BUILD)/eco_failed_gse; }
	[ -e $(BUILD)/eco_failed_gse ] || $(SIGNOFF) run signoff/gse.toml --only timing -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_eco2/gse || true
	[ -e $(BUILD)/eco_failed_gse ] || $(ECO_CHECKS_PASS) $(BUILD)/signoff_eco2/gse/report.json || touch $(ECO_SECOND)
	$(MAKE) top-eco-second
	$(stamp)

.PHONY: top-eco-second
top-eco-second:
	[ ! -e $(ECO_SECOND) ] || cp $(ECO_HOLD_LOG) $(TOP_WORK)/logs/asap7/gse/base/eco_hold_round1.log
	[ ! -e $(ECO_SECOND) ] || $(MAKE) top-eco-hold ECO_SIGNOFF=$(abspath $(BUILD)/signoff_eco2) ECO_HOLD_INPUT=6_1_fill.odb || \
	  { echo "top hold ECO, second round, failed: the top is signed off without it"; touch $(BUILD)/eco_failed_gse; }

$(STAMPS)/signoff-top: $(STAMPS)/signoff-slice $(STAMPS)/top-build
	$(SIGNOFF) run signoff/gse.toml -j $(SIGNOFF_CORES) --record || true
	$(MAKE) handoff
	$(stamp)

signoff:
	@for s in $(wildcard $(STAMPS)/*); do [ "$$(cat $$s)" = "$(COMMIT)" ] || \
	  { echo "$$s is from $$(cat $$s), not $(COMMIT): empty $(STAMPS) first"; exit 1; }; done
	$(MAKE) -j2 signoff-top
	$(MAKE) -k own-checks signoff-verdicts

# the project's own scripts on the final layouts and netlists
own-checks: check-sims check-measure check-handoff check-scan-en

# each level's verdict, read from its report; an ECO stage that failed fails
# the run even where the level passes without it
signoff-verdicts:
	for level in gse_slice gse; do \
	  [ ! -e $(BUILD)/eco_failed_$$level ] || { echo "$$level: its ECO stage failed"; failed=1; }; \
	  grep -q '"verdict": *"PASS"' $(BUILD)/signoff/$$level/report.json || { echo "$$level is not signed off"; failed=1; }; \
	done; exit $${failed:-0}

# after SLICE_GP_ODB, which its prerequisites name
include checks/scan_en.mk
