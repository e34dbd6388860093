# Testbench of itc_top in Verilator and in the simulator Poppy.

BENCH_DIR ?= build/verif
BENCH_PERIOD ?= 6.45
BENCH_RTL = rtl/itc_pkg.sv $(filter-out rtl/itc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS = $(filter-out tb/models/kit_cells.v,$(sort $(wildcard tb/models/*.v))) tb/models/kit_cells.v
BENCH_FILES = model/itc_model.sv tb/itc_stimulus.sv tb/itc_tb.sv
BENCH_RUNS = test=workload test=mbist test=mbist_fault,mbist_fault=u_group2.u_accumulator,mbist_fault_bit=14 \
             test=gaps,seed=3 test=skew_change,seed=4 test=crosstalk,seed=5 test=context_access,seed=6 test=resets,seed=7
VERILATOR_BENCH = $(BENCH_DIR)/verilator/Vitc_tb

.PHONY: bench bench-build bench-poppy model-check

$(VERILATOR_BENCH): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module itc_tb \
	  -Mdir $(BENCH_DIR)/verilator $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/verilator.log 2>&1

bench-build: $(VERILATOR_BENCH)

bench: $(VERILATOR_BENCH)
	@for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
	  start=$$(date +%s.%N); \
	  $(VERILATOR_BENCH) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  printf '%-60s %6.1f s  %s\n' "$$run" $$(echo "$$end - $$start" | bc) "$$(grep -E "^BENCH" $(BENCH_DIR)/$$run.log | tail -n 1)"; \
	done

bench-poppy:
	mkdir -p $(BENCH_DIR)/poppy
	poppy sim $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) --top itc_tb --seed 1 \
	  +test=workload +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/poppy/workload.log 2>&1; \
	  tail -n 1 $(BENCH_DIR)/poppy/workload.log

model-check:
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module itc_model_check \
	  -Mdir $(BENCH_DIR)/model_check rtl/itc_pkg.sv model/itc_model.sv tb/itc_stimulus.sv model/itc_model_check.sv \
	  > $(BENCH_DIR)/model_check.log 2>&1
	$(BENCH_DIR)/model_check/Vitc_model_check | grep MODEL

# ACTIVITY CHECKS
# The bench with tb/itc_activity_checks.sv bound into the group's units, in Poppy. Every run
# of designs/itc_top.json but windows, whose index past its array fails in Poppy (X3). A run
# fails on an activity error, on a last line other than BENCH PASS, and the workload also
# when a checker judged no window.
ACTIVITY_DIR = $(BUILD)/activity
ACTIVITY_FILES = model/itc_model.sv tb/itc_stimulus.sv tb/itc_activity_checks.sv tb/itc_tb.sv
# Each run as its plusargs with @ for the spaces between them
activity_runs = $(shell python3 -c "import json; print(' '.join(r.replace(' ', '@') for r in json.load(open('designs/itc_top.json'))['bench']['plusargs'] if 'test=windows' not in r))")

# activity_run RTL_DIR LOG RUN: one run in Poppy
define activity_run
poppy sim $(1)/itc_pkg.sv $$(ls $(1)/*.sv | grep -v itc_pkg.sv) $(BENCH_MODELS) $(ACTIVITY_FILES) --top itc_tb --seed 1 \
  $$(echo $(3) | tr '@' ' ') +period_ns=$(BENCH_PERIOD) > $(2) 2>&1
endef

activity:
	@mkdir -p $(ACTIVITY_DIR)
	@status=0; for run in $(activity_runs); do \
	  log=$(ACTIVITY_DIR)/$$(echo $$run | cut -d@ -f1 | tr -d +).log; \
	  $(call activity_run,rtl,$$log,$$run); \
	  errors=$$(grep -c -E "activity:|BENCH FAIL" $$log); \
	  last=$$(grep -E "^BENCH" $$log | tail -n 1); \
	  judged=$$(awk '/^ACTIVITY / { total += $$(NF-1) } END { print total + 0 }' $$log); \
	  printf '%-28s %s, %d activity errors, %d windows judged\n' "$$(echo $$run | cut -c1-28)" "$${last:-no verdict}" $$errors $$judged; \
	  if [ "$$last" != "BENCH PASS" ] || [ $$errors -ne 0 ]; then status=1; fi; \
	done; \
	if grep -q "^ACTIVITY .* judged 0 windows" $(ACTIVITY_DIR)/test=workload.log; then \
	  grep "^ACTIVITY .* judged 0 windows" $(ACTIVITY_DIR)/test=workload.log; echo "activity: a checker judged nothing in the workload"; status=1; fi; \
	exit $$status

# The checks must fail on the workload with the accumulator's read-data gate held open.
activity-test:
	@rm -rf $(ACTIVITY_DIR)/stuck && mkdir -p $(ACTIVITY_DIR)/stuck
	@cp rtl/*.sv $(ACTIVITY_DIR)/stuck/
	@sed -i "s/\.enable      (read_c),/.enable      (1'b1),/" $(ACTIVITY_DIR)/stuck/itc_accumulator.sv
	@grep -q "(1'b1)," $(ACTIVITY_DIR)/stuck/itc_accumulator.sv || { echo "activity-test: the read-data gate was not found"; exit 1; }
	@$(call activity_run,$(ACTIVITY_DIR)/stuck,$(ACTIVITY_DIR)/stuck.log,+test=workload); \
	if grep -q "activity: accumulator read-data gate" $(ACTIVITY_DIR)/stuck.log; then \
	  grep -m 2 "activity:" $(ACTIVITY_DIR)/stuck.log; echo "activity checks reject the gate held open"; \
	else echo "activity checks passed the gate held open"; exit 1; fi

.PHONY: activity activity-test
