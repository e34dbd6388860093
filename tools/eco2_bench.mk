# ECO 2 bench cases in Poppy, on release 1.5's RTL and on the patched copy. Included by the Makefile.

ECO2_BENCH_DESIGN ?= designs/$(ECO2).json
ECO2_BENCH_DIR = $(ECO2_DIR)/bench_cases/$(basename $(notdir $(ECO2_BENCH_DESIGN)))
ECO2_BENCH_FILES = $(addprefix $(abspath $(ECO2_DIR))/,model/itc_model.sv tb/itc_stimulus.sv tb/itc_tb.sv)
ECO2_PERIOD = $(shell python3 -c "import json; print(json.load(open('$(ECO2_BENCH_DESIGN)'))['clocks'][0]['period_ns'])")

# The run of the design description with a plusarg that starts with WORD, with @ for the spaces
eco2_run = $(shell python3 -c "import json; print(next((r.replace(' ', '@') for r in json.load(open('$(ECO2_BENCH_DESIGN)'))['bench']['plusargs'] \
  if any(w.startswith('$(1)') for w in r.split())), ''))")
ECO2_K2_RUN = $(call eco2_run,+reset_pending_write=)
ECO2_K1_RUN = $(call eco2_run,+reset_held_request)
ECO2_K2_MESSAGE = CTX_DATA write abandoned by the register-port reset was performed

# eco2_bench_run RTL LOG RUN: one run of the patched bench
define eco2_bench_run
(cd $(ECO2_BENCH_DIR) && timeout $(CHECK_TIMEOUT) $(POPPY) sim $(call ABSOLUTE,$(1) $(BENCH_MODELS)) $(ECO2_BENCH_FILES) \
  --top itc_tb --seed 1 $(subst @, ,$(3)) +period_ns=$(ECO2_PERIOD) > $(2) 2>&1)
endef

# eco2_bench_pass LOG NAME: the run ends on BENCH PASS with no error
define eco2_bench_pass
if [ "$$(grep -E '^BENCH' $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E '^ERROR|%Error' $(1); then \
  echo "$(2): BENCH PASS"; else grep -E '^(ERROR|BENCH)' $(1) || tail -n 20 $(1); echo "$(2) did not pass"; exit 1; fi
endef

eco2-bench-check:
	@test -n "$(ECO2_K2_RUN)" || { echo "$(ECO2_BENCH_DESIGN) has no run with +reset_pending_write"; exit 1; }
	@test -n "$(ECO2_K1_RUN)" || { echo "$(ECO2_BENCH_DESIGN) has no run with +reset_held_request"; exit 1; }
	@mkdir -p $(ECO2_BENCH_DIR)

# THE PATCHED BENCH ON THE FROZEN RTL
# K2 must fail on release 1.5's RTL with the abandoned write found in its context word, and for no
# other reason; K1 must pass there.
eco2-bench-frozen: $(ECO2_DIR)/sources.done eco2-bench-check
	-@$(call eco2_bench_run,$(call level_rtl,itc_top),frozen_k2.log,$(ECO2_K2_RUN))
	@log=$(ECO2_BENCH_DIR)/frozen_k2.log; \
	  grep -q "^BENCH FAIL" $$log || { tail -n 5 $$log; echo "eco2-bench-frozen: K2 did not fail on release 1.5's RTL"; exit 1; }; \
	  grep -q "$(ECO2_K2_MESSAGE)" $$log && ! grep "^ERROR" $$log | grep -v -q "$(ECO2_K2_MESSAGE)" \
	    || { grep -E "^(ERROR|BENCH)" $$log | head -n 20; echo "eco2-bench-frozen: K2 failed on release 1.5's RTL for another reason"; exit 1; }; \
	  grep -E "^(ERROR|BENCH FAIL)" $$log | sed "s/^/eco2-bench-frozen: K2 $(subst @, ,$(ECO2_K2_RUN)): /"
	-@$(call eco2_bench_run,$(call level_rtl,itc_top),frozen_k1.log,$(ECO2_K1_RUN))
	@$(call eco2_bench_pass,$(ECO2_BENCH_DIR)/frozen_k1.log,eco2-bench-frozen: K1 $(subst @, ,$(ECO2_K1_RUN)))

# THE PATCHED BENCH ON THE PATCHED RTL
eco2-bench-patched: $(ECO2_DIR)/sources.done eco2-bench-check
	-@$(call eco2_bench_run,$(ECO2_RTL),patched_k2.log,$(ECO2_K2_RUN))
	@$(call eco2_bench_pass,$(ECO2_BENCH_DIR)/patched_k2.log,eco2-bench-patched: K2 $(subst @, ,$(ECO2_K2_RUN)))
	-@$(call eco2_bench_run,$(ECO2_RTL),patched_k1.log,$(ECO2_K1_RUN))
	@$(call eco2_bench_pass,$(ECO2_BENCH_DIR)/patched_k1.log,eco2-bench-patched: K1 $(subst @, ,$(ECO2_K1_RUN)))

# K3 UNIT TESTBENCH
# The register port and register file of either RTL, joined through per-bit delays. It must name
# a torn access on release 1.5's RTL and pass on the patched copy.
ECO2_K3_BENCH = tests/register_port_reset_tb.sv
ECO2_K3_UNITS = itc_pkg itc_sync itc_reset_sync itc_clock_gate itc_register_port itc_register_file

# eco2_k3_run RTL_DIR LOG
define eco2_k3_run
(cd $(ECO2_BENCH_DIR) && timeout $(CHECK_TIMEOUT) $(POPPY) sim --timescale 1ns/1ps \
  $(call ABSOLUTE,$(patsubst %,$(1)/%.sv,$(ECO2_K3_UNITS)) tb/models/kit_cells.v $(ECO2_K3_BENCH)) \
  --top register_port_reset_tb --seed 1 +period_ns=$(ECO2_PERIOD) > $(2) 2>&1)
endef

eco2-k3: $(ECO2_DIR)/sources.done eco2-bench-check
	-@$(call eco2_k3_run,rtl,frozen_k3.log)
	@log=$(ECO2_BENCH_DIR)/frozen_k3.log; \
	  grep -q "^PORT_RESET FAIL" $$log && grep -q "^PORT_RESET torn access" $$log \
	    || { grep "^PORT_RESET" $$log || tail -n 20 $$log; echo "eco2-k3: no torn access named on release 1.5's RTL"; exit 1; }; \
	  grep -m 3 "^PORT_RESET torn access" $$log | sed 's/^/eco2-k3: release 1.5: /'; \
	  grep -E "^PORT_RESET ([0-9]+ trials|FAIL)" $$log | sed 's/^/eco2-k3: release 1.5: /'
	-@$(call eco2_k3_run,$(ECO2_DIR)/rtl,patched_k3.log)
	@log=$(ECO2_BENCH_DIR)/patched_k3.log; \
	  if grep -q "^PORT_RESET PASS" $$log && ! grep -q "^PORT_RESET \(FAIL\|torn\)" $$log; then \
	    grep -E "^PORT_RESET ([0-9]+ trials|PASS)" $$log | sed 's/^/eco2-k3: patched: /'; \
	  else grep "^PORT_RESET" $$log || tail -n 20 $$log; echo "eco2-k3: the patched RTL did not pass"; exit 1; fi

ci-eco2-bench: eco2-bench-frozen eco2-bench-patched eco2-k3

.PHONY: eco2-bench-check eco2-bench-frozen eco2-bench-patched eco2-k3 ci-eco2-bench
