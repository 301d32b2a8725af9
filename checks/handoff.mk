# read-back of the hand-off views of both levels
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)
HANDOFF_CHECK_OUT ?= $(BUILD)/handoff_check
HANDOFF_MODES = func shift mbist
HANDOFF_PARTS = views $(addprefix spef_,$(HANDOFF_CORNERS)) $(addprefix sdc_,$(HANDOFF_MODES))
HANDOFF_VIEWS = netlist lef gds liberty_slow liberty_typical liberty_fast liberty_slow_early liberty_typical_early liberty_fast_early \
	$(filter-out views,$(HANDOFF_PARTS))

# The kit's lists for a level come from ORFS itself. The top links against the
# slice views in the folder under check.
handoff_kit = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(abspath $(HANDOFF_CHECK_OUT))/orfs DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	SLICE_VIEWS=$(abspath $(2))/gse_slice $(addprefix print-,$(3)) | sed 's/^[A-Z_]*: //')

# one session for the views, one for each corner's parasitics and one for
# each mode's constraints
handoff_level = mkdir -p $(3) && for part in $(HANDOFF_PARTS); do \
	LEVEL=$(1) VIEW_DIR=$(abspath $(2))/$(1) HANDOFF_PART=$$part GDS_ALLOW_EMPTY='$(call handoff_kit,$(1),$(2),GDS_ALLOW_EMPTY)' \
	KIT_LEFS='$(call handoff_kit,$(1),$(2),TECH_LEF SC_LEF ADDITIONAL_LEFS)' KIT_LIBS='$(call handoff_kit,$(1),$(2),SLOW_LIB_FILES)' \
	openroad -exit -no_splash -threads 2 checks/handoff_views.tcl > $(3)/$(1)_$$part.log 2>&1 \
	  || grep -q '^HANDOFF FAIL' $(3)/$(1)_$$part.log \
	  || echo "HANDOFF FAIL $(1) $$part: the session ended without a verdict" >> $(3)/$(1)_$$part.log; \
	grep -h '^HANDOFF' $(3)/$(1)_$$part.log; done

# Every view of every level must print its PASS line, so a view that a
# crashed session never reached fails too.
handoff_verdict = missing=0; for level in $(1); do for view in $(HANDOFF_VIEWS); do \
	  grep -qx "HANDOFF PASS $$level $$view" $(2)/$${level}_*.log || missing=$$((missing + 1)); done; done; \
	if [ $$missing -eq 0 ]; then echo "HANDOFF PASS all views"; else echo "HANDOFF FAIL $$missing views"; exit 1; fi

.PHONY: check-handoff check-handoff-faults

check-handoff:
	rm -f $(HANDOFF_CHECK_OUT)/*.log
	$(call handoff_level,gse_slice,$(HANDOFF_CHECK_DIR),$(HANDOFF_CHECK_OUT))
	$(call handoff_level,gse,$(HANDOFF_CHECK_DIR),$(HANDOFF_CHECK_OUT))
	@$(call handoff_verdict,gse_slice gse,$(HANDOFF_CHECK_OUT))

# a copy of the slice's views with a pin taken out of the abstract, the slow
# Liberty cut in half and the fast one left out, a clock-to-output value of
# the typical early view above the late one, one net's parasitics missing at
# the slow corner, a port that does not exist in the functional SDC and a
# source line in the shift SDC
HANDOFF_DAMAGED = $(HANDOFF_CHECK_OUT)/damaged

check-handoff-faults:
	rm -rf $(HANDOFF_DAMAGED)
	sh tests/cases/handoff_damage.sh $(HANDOFF_CHECK_DIR)/gse_slice $(HANDOFF_DAMAGED)/views/gse_slice
	$(call handoff_level,gse_slice,$(HANDOFF_DAMAGED)/views,$(HANDOFF_DAMAGED)) > $(HANDOFF_DAMAGED)/lines.log
	cat $(HANDOFF_DAMAGED)/lines.log
	if ($(call handoff_verdict,gse_slice,$(HANDOFF_DAMAGED))) > $(HANDOFF_DAMAGED)/verdict.log; then \
	  echo "the read-back passed damaged views"; exit 1; fi
	cat $(HANDOFF_DAMAGED)/verdict.log
	for view in lef liberty_slow liberty_fast liberty_typical_early spef_SS sdc_func sdc_shift; do \
	  grep -q "^HANDOFF FAIL gse_slice $$view:" $(HANDOFF_DAMAGED)/lines.log || { echo "no $$view failure on the damaged views"; exit 1; }; done
	grep -q "^HANDOFF FAIL gse_slice liberty_typical_early: .* is over the late view's" $(HANDOFF_DAMAGED)/lines.log || { echo "the typical early view failed for another reason"; exit 1; }
	@echo "the hand-off read-back fails on damaged views as it should"
