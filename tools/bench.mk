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
