# grid-sample engine: simulation, flow and sign-off entry points
BUILD ?= build
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

include tb/bench.mk
include flow/flow.mk

.PHONY: ci lint check-function check-early signoff-slice signoff-top signoff

# the checks that every landing passes
ci: check-function check-early

lint:
	verilator --lint-only -Wall --top-module gse $(RTL_FILES) model/cells/ICGx1_ASAP7_75t_R.sv $(sort $(wildcard model/macros/*.sv))

check-function:
	$(SIGNOFF) run signoff/gse_slice.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/gse_slice.function
	$(SIGNOFF) run signoff/gse.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/gse.function

check-early:
	@echo "early checks: not yet wired"

signoff-slice:
	$(SIGNOFF) run signoff/gse_slice.toml -j $(SIGNOFF_CORES)

signoff-top:
	$(SIGNOFF) run signoff/gse.toml -j $(SIGNOFF_CORES)

signoff: signoff-slice signoff-top
