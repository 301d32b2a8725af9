RTL_RULES_DIR ?= $(BUILD)/rtl_rules
RTL_RULES_THREADS ?= 3
RTL_RULES_FILES = tb/rules/gse_rules_pkg.sv tb/rules/gse_clock_gate_check.sv tb/rules/gse_bundled_data_check.sv \
	tb/rules/gse_rules_summary.sv

# Unoptimised C++, because the bench's main file takes about five minutes to compile at -O1 and
# under one at -O0, for runs that are about five times slower (under a minute for the twelve).
RTL_RULES_FLAGS = $(subst -j 4 --build-jobs 4,-j $(RTL_RULES_THREADS) --build-jobs $(RTL_RULES_THREADS),$(VERILATOR_BENCH_FLAGS)) \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1"
RTL_RULES_FAULTS = tests/cases/rules_gate_clock.patch tests/cases/rules_status_launch.patch

.PHONY: check-rtl-rules check-rtl-rules-fault

# The bench with the clock gate and bundled data rules bound into the RTL. The sign-off bench may
# not look inside the design, so these checks run apart from it, on the RTL only.
$(RTL_RULES_DIR)/obj/Vgse_tb: $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(RTL_RULES_FILES) checks/rtl_rules.mk
	mkdir -p $(RTL_RULES_DIR)
	$(VERILATOR) $(RTL_RULES_FLAGS) --Mdir $(RTL_RULES_DIR)/obj $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(RTL_RULES_FILES) \
	  > $(RTL_RULES_DIR)/build.log 2>&1 || { tail -n 20 $(RTL_RULES_DIR)/build.log; exit 1; }

# A run passes when the bench passes, no rule is breached, and the checks saw every clock gate
# and both handshakes at work.
check-rtl-rules: $(RTL_RULES_DIR)/obj/Vgse_tb
	@status=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo "$$run" | sed 's/+/ +/g'); \
	  name=$$(echo "$$run" | sed 's/^+//; s/+/,/g; s/[][]/_/g'); \
	  log=$(RTL_RULES_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(RTL_RULES_DIR)/obj/Vgse_tb +verilator+seed+$(BENCH_SEED) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; code=$$?; \
	  seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.2f", b - a }'); \
	  result=pass; \
	  if [ $$code -ne 0 ] || ! grep -q '^BENCH PASS' $$log || grep -q -e 'BENCH FAIL' -e '%Error' $$log \
	      || ! grep -q '^RULES breaches 0$$' $$log || ! grep -q '^RULES clock gates [1-9][0-9]*, gated edges [1-9]' $$log \
	      || ! grep -q '^RULES handshakes 2, transfers [1-9]' $$log; then \
	    result=FAIL; status=1; \
	  fi; \
	  printf '%-24.24s %-4s %6s s  %s\n' "$$name" $$result $$seconds "$$(grep '^RULES' $$log | sed 's/^RULES //' | paste -sd ';')"; \
	done; \
	exit $$status

# An egress gate on the inverted clock and a status sender that reloads its data while the
# request waits must each be reported.
check-rtl-rules-fault: $(RTL_RULES_FAULTS) $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(RTL_RULES_FILES)
	rm -rf $(RTL_RULES_DIR)/fault && mkdir -p $(RTL_RULES_DIR)/fault
	cp -r rtl $(RTL_RULES_DIR)/fault/rtl
	for patch in $(RTL_RULES_FAULTS); do patch -s -p1 -d $(RTL_RULES_DIR)/fault < $$patch || exit 1; done
	$(VERILATOR) $(RTL_RULES_FLAGS) --Mdir $(RTL_RULES_DIR)/fault/obj $(addprefix $(RTL_RULES_DIR)/fault/,$(RTL_FILES)) $(SIM_MODELS) \
	  $(BENCH_FILES) $(RTL_RULES_FILES) > $(RTL_RULES_DIR)/fault/build.log 2>&1 || { tail -n 20 $(RTL_RULES_DIR)/fault/build.log; exit 1; }
	-$(RTL_RULES_DIR)/fault/obj/Vgse_tb +verilator+seed+$(BENCH_SEED) +test=malformed +period_ns=$(BENCH_PERIOD_NS) \
	  > $(RTL_RULES_DIR)/fault/malformed.log 2>&1
	@grep -q 'u_egress.g_stream\[0\].g_entry\[3\].g_quarter\[1\].u_gate.u_icg.u_clock_gate_check: gated clock rose while clk was low' \
	    $(RTL_RULES_DIR)/fault/malformed.log || { echo "the inverted gate clock was not reported"; exit 1; }
	@grep -q 'u_status_send.u_bundled_data_check: data changed while the request waited' $(RTL_RULES_DIR)/fault/malformed.log || \
	  { echo "the status data change was not reported"; exit 1; }
	@grep 'BENCH FAIL\|^RULES' $(RTL_RULES_DIR)/fault/malformed.log
	@echo "both rule checks fail on the damaged RTL as they should"
