# scan_en timed from its port in the shift mode at both levels
# (checks/scan_en_timing.tcl): on the slice's placement and the top's netlist
# in CI, on the final databases in the whole build, and seen to fail on a
# shift mode that holds scan_en by case analysis
SCAN_EN_DIR ?= $(BUILD)/scan_en
SCAN_EN_FAULT_SDC = tests/cases/shift_scan_en_held.sdc

# level's flow macro, level, design file, SDC, log name; passes on its PASS line
scan_en_check = mkdir -p $(SCAN_EN_DIR) && \
	( $(call $(1),$(2)) run RUN_SCRIPT=$(PROJECT_ROOT)/checks/scan_en_timing.tcl RUN_LOG_NAME_STEM=scan_en \
	  SCAN_EN_DESIGN=$(abspath $(3)) SCAN_EN_SDC=$(abspath $(4)) > $(abspath $(SCAN_EN_DIR))/$(5).log 2>&1 ); \
	grep '^SCAN_EN' $(SCAN_EN_DIR)/$(5).log && grep -q '^SCAN_EN PASS' $(SCAN_EN_DIR)/$(5).log

.PHONY: check-scan-en check-scan-en-early check-scan-en-fault

check-scan-en-early: check-early-top $(SLICE_GP_ODB)
	$(call scan_en_check,flow_run,gse_slice,$(SLICE_GP_ODB),constraints/gse_slice/shift.sdc,slice_place)
	$(call scan_en_check,top_run,gse,$(TOP_RESULTS)/1_2_yosys.v,constraints/gse/shift.sdc,top_synth)

check-scan-en:
	$(call scan_en_check,flow_run,gse_slice,$(FLOW_SLICE_RESULTS)/6_final.odb,constraints/gse_slice/shift.sdc,slice_final)
	$(call scan_en_check,top_run,gse,$(TOP_RESULTS)/6_final.odb,constraints/gse/shift.sdc,top_final)

check-scan-en-fault: $(SLICE_GP_ODB)
	if $(call scan_en_check,flow_run,gse_slice,$(SLICE_GP_ODB),$(SCAN_EN_FAULT_SDC),fault); then \
	  echo "FAIL the scan_en check passed a shift mode that holds scan_en"; exit 1; fi
	grep -q '^SCAN_EN FAIL' $(SCAN_EN_DIR)/fault.log
	@echo "the scan_en check fails on a held scan_en as it should"

check-scan-en-early check-scan-en-fault: FLOW_CORES = $(CI_CORES)
check-scan-en-early: TOP_CORES = $(CI_CORES)
