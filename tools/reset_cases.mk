# Core reset cases in Poppy, on release 1.6's RTL and on the present one. Included by the Makefile.

RESET_CASES_DIR = $(CHECKS_DIR)/reset_cases
RELEASE16_PATCH = tests/cases/release16_core_reset.patch
RELEASE16_RTL = $(RESET_CASES_DIR)/release16/rtl
RESET_CASES_PERIOD ?= 6.45

# The run of designs/itc_top.json with a plusarg that starts with WORD, with @ for the spaces
reset_case_run = $(shell python3 -c "import json; print(next((r.replace(' ', '@') for r in json.load(open('designs/itc_top.json'))['bench']['plusargs'] \
  if any(w.startswith('$(1)') for w in r.split())), ''))")
MBIST_RESET_RUN = $(call reset_case_run,+mbist_reset_seed=)
MBIST_RESET_MESSAGE = access next to a change of

# RELEASE 1.6'S RTL
# The present RTL with the patch that takes the core reset path back to release 1.6's
$(RESET_CASES_DIR)/release16.done: $(RELEASE16_PATCH) $(RTL_FILES)
	rm -rf $(RESET_CASES_DIR)/release16 && mkdir -p $(RESET_CASES_DIR)/release16
	cp -r rtl $(RESET_CASES_DIR)/release16/
	patch -s -d $(RESET_CASES_DIR)/release16 -p1 < $(RELEASE16_PATCH)
	touch $@

# The patch, from the present RTL and release 1.6's, which is release 1.5's tagged RTL with ECO 2's
# patch. Made with git, outside CI.
RELEASE16_FILES = rtl/itc_top.sv rtl/itc_lane.sv rtl/itc_mbist_controller.sv rtl/itc_register_file.sv rtl/itc_register_port.sv
release16-patch:
	rm -rf $(RESET_CASES_DIR)/patch && mkdir -p $(RESET_CASES_DIR)/patch/a $(RESET_CASES_DIR)/patch/b
	tar -cf - $(RELEASE16_FILES) | tar -xf - -C $(RESET_CASES_DIR)/patch/a
	git archive v1.5 $(RELEASE16_FILES) | tar -xf - -C $(RESET_CASES_DIR)/patch/b
	patch -s -d $(RESET_CASES_DIR)/patch/b -p1 < eco/itc_top_eco2_rtl.patch
	cd $(RESET_CASES_DIR)/patch && diff -u -r a b > $(abspath $(RELEASE16_PATCH)); test $$? -eq 1

# MBIST RESET ON THE BENCH
# rst_n at random moments of March runs, after the mbist run's own test, must stop release 1.6 with the macro models' message, and
# for no other reason, and pass on the present RTL.
define reset_bench_run
(cd $(RESET_CASES_DIR) && timeout $(CHECK_TIMEOUT) $(POPPY) sim \
  $(call ABSOLUTE,$(patsubst rtl/%,$(1)/%,$(call level_rtl,itc_top)) $(BENCH_MODELS) $(BENCH_FILES)) \
  --top itc_tb --seed 1 $(subst @, ,$(MBIST_RESET_RUN)) +period_ns=$(RESET_CASES_PERIOD) > $(2) 2>&1)
endef

reset-case-mbist: $(RESET_CASES_DIR)/release16.done
	@test -n "$(MBIST_RESET_RUN)" || { echo "designs/itc_top.json has no run with +mbist_reset_seed"; exit 1; }
	-@$(call reset_bench_run,$(abspath $(RELEASE16_RTL)),release16_mbist.log)
	@log=$(RESET_CASES_DIR)/release16_mbist.log; \
	  grep -q "$(MBIST_RESET_MESSAGE)" $$log || { tail -n 10 $$log; echo "reset-case-mbist: release 1.6 did not fail on the macro rule"; exit 1; }; \
	  ! grep -E "^ERROR" $$log | grep -v -q "$(MBIST_RESET_MESSAGE)" \
	    || { grep -E "^ERROR" $$log | head -n 10; echo "reset-case-mbist: release 1.6 failed for another reason"; exit 1; }; \
	  grep -m 2 "$(MBIST_RESET_MESSAGE)" $$log | sed 's/^/reset-case-mbist: release 1.6: /'
	-@$(call reset_bench_run,$(abspath rtl),present_mbist.log)
	@log=$(RESET_CASES_DIR)/present_mbist.log; \
	  if [ "$$(grep -E '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E '^ERROR|%Error|$(MBIST_RESET_MESSAGE)' $$log; then \
	    echo "reset-case-mbist: present RTL: BENCH PASS"; \
	  else grep -E '^(ERROR|BENCH)|$(MBIST_RESET_MESSAGE)' $$log | head -n 10 || tail -n 10 $$log; echo "reset-case-mbist: the present RTL did not pass"; exit 1; fi

# LANE CONTEXT UNIT TESTBENCH
# One lane and its context memory behind the core reset path of either release, with per-bit
# delays into the memory pin flops. It must name a torn word on release 1.6 and pass now.
LANE_RESET_BENCH = tests/lane_context_reset_tb.sv
LANE_RESET_UNITS = itc_pkg itc_sync itc_reset_sync itc_core_reset_sync itc_clock_gate itc_sram_1p_256x32 itc_lane

# lane_reset_run RTL_DIR LOG DEFINES
define lane_reset_run
(cd $(RESET_CASES_DIR) && timeout $(CHECK_TIMEOUT) $(POPPY) sim --timescale 1ns/1ps $(3) \
  $(call ABSOLUTE,$(patsubst %,$(1)/%.sv,$(LANE_RESET_UNITS)) tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v tb/models/kit_cells.v $(LANE_RESET_BENCH)) \
  --top lane_context_reset_tb --seed 1 +period_ns=$(RESET_CASES_PERIOD) > $(2) 2>&1)
endef

reset-case-lane: $(RESET_CASES_DIR)/release16.done
	-@$(call lane_reset_run,$(RELEASE16_RTL),release16_lane.log,-DRELEASE_1_6)
	@log=$(RESET_CASES_DIR)/release16_lane.log; \
	  grep -q "^LANE_RESET FAIL" $$log && grep -q "^LANE_RESET torn write" $$log \
	    || { grep "^LANE_RESET" $$log || tail -n 20 $$log; echo "reset-case-lane: no torn word named on release 1.6"; exit 1; }; \
	  grep -m 3 "^LANE_RESET torn write" $$log | sed 's/^/reset-case-lane: release 1.6: /'; \
	  grep -E "^LANE_RESET ([0-9]+ trials|FAIL)" $$log | sed 's/^/reset-case-lane: release 1.6: /'
	-@$(call lane_reset_run,rtl,present_lane.log,)
	@log=$(RESET_CASES_DIR)/present_lane.log; \
	  if grep -q "^LANE_RESET PASS" $$log && ! grep -q "^LANE_RESET \(FAIL\|torn\)" $$log; then \
	    grep -E "^LANE_RESET ([0-9]+ trials|PASS)" $$log | sed 's/^/reset-case-lane: present RTL: /'; \
	  else grep "^LANE_RESET" $$log || tail -n 20 $$log; echo "reset-case-lane: the present RTL did not pass"; exit 1; fi

# REGISTER PORT UNIT TESTBENCH
# The register port and register file joined through per-bit delays; no access may tear.
PORT_RESET_BENCH = tests/register_port_reset_tb.sv
PORT_RESET_UNITS = itc_pkg itc_sync itc_reset_sync itc_clock_gate itc_register_port itc_register_file

register-port-reset:
	@mkdir -p $(RESET_CASES_DIR)
	-@(cd $(RESET_CASES_DIR) && timeout $(CHECK_TIMEOUT) $(POPPY) sim --timescale 1ns/1ps \
	  $(call ABSOLUTE,$(patsubst %,rtl/%.sv,$(PORT_RESET_UNITS)) tb/models/kit_cells.v $(PORT_RESET_BENCH)) \
	  --top register_port_reset_tb --seed 1 +period_ns=$(RESET_CASES_PERIOD) > port_reset.log 2>&1)
	@log=$(RESET_CASES_DIR)/port_reset.log; \
	  if grep -q "^PORT_RESET PASS" $$log && ! grep -q "^PORT_RESET \(FAIL\|torn\)" $$log; then \
	    grep -E "^PORT_RESET ([0-9]+ trials|PASS)" $$log | sed 's/^/register-port-reset: /'; \
	  else grep "^PORT_RESET" $$log || tail -n 20 $$log; echo "register-port-reset: the RTL did not pass"; exit 1; fi

reset-cases: reset-case-mbist reset-case-lane register-port-reset
ci-reset-cases: reset-cases

.PHONY: release16-patch reset-case-mbist reset-case-lane register-port-reset reset-cases ci-reset-cases
