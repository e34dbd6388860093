# Testbench of itc_top in Verilator and in the simulator Poppy.

BENCH_DIR ?= $(BUILD)/verif
BENCH_PERIOD ?= 6.45
BENCH_RTL = rtl/itc_pkg.sv $(filter-out rtl/itc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS = $(filter-out tb/models/kit_cells.v,$(sort $(wildcard tb/models/*.v))) tb/models/kit_cells.v
BENCH_FILES = model/itc_model.sv tb/itc_stimulus.sv tb/itc_tb.sv
# Each run of designs/itc_top.json as its plusargs with @ for the spaces between them
bench_runs = $(shell python3 -c "import json; print(' '.join(r.replace(' ', '@') for r in json.load(open('designs/itc_top.json'))['bench']['plusargs']))")
VERILATOR_BENCH = $(BENCH_DIR)/verilator/Vitc_tb

.PHONY: bench bench-build bench-poppy model-check

$(VERILATOR_BENCH): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 --output-groups 4 --output-split-cfuncs 1000 -Wno-fatal -Wno-lint -Wno-style --top-module itc_tb \
	  -Mdir $(BENCH_DIR)/verilator $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/verilator.log 2>&1

bench-build: $(VERILATOR_BENCH)

bench: $(VERILATOR_BENCH)
	@status=0; for run in $(bench_runs); do \
	  log=$(BENCH_DIR)/$$(echo $$run | cut -d@ -f1 | tr -d +).log; \
	  start=$$(date +%s.%N); \
	  $(VERILATOR_BENCH) $$(echo $$run | tr '@' ' ') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -E "^BENCH" $$log | tail -n 1); \
	  printf '%-60s %6.1f s  %s\n' "$$(echo $$run | cut -c1-60)" $$(echo "$$end - $$start" | bc) "$${last:-no verdict}"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q -E "%Error|^ERROR" $$log; then status=1; fi; \
	done; exit $$status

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
# The bench with tb/itc_activity_checks.sv bound into the group's units, in Poppy, on every run
# of designs/itc_top.json. A run fails on an activity error, on a last line other than BENCH
# PASS, and the workload also when a checker judged no window or saw no opening.
ACTIVITY_DIR = $(BUILD)/activity
ACTIVITY_FILES = model/itc_model.sv tb/itc_stimulus.sv tb/itc_activity_checks.sv tb/itc_tb.sv
activity_runs = $(bench_runs)

# activity_run RTL_DIR LOG RUN: one run in Poppy
define activity_run
poppy sim $(1)/itc_pkg.sv $$(ls $(1)/*.sv | grep -v itc_pkg.sv) $(BENCH_MODELS) $(ACTIVITY_FILES) --top itc_tb --seed 1 --threads 4 --build-threads 4 \
  $$(echo $(3) | tr '@' ' ') +period_ns=$(BENCH_PERIOD) > $(2) 2>&1
endef

activity:
	@mkdir -p $(ACTIVITY_DIR)
	@status=0; for run in $(activity_runs); do \
	  log=$(ACTIVITY_DIR)/$$(echo $$run | cut -d@ -f1 | tr -d +).log; \
	  $(call activity_run,rtl,$$log,$$run); \
	  errors=$$(grep -c -E "activity:|BENCH FAIL|^ERROR" $$log); \
	  last=$$(grep -E "^BENCH" $$log | tail -n 1); \
	  judged=$$(awk '/^ACTIVITY / { total += $$(NF-1) } END { print total + 0 }' $$log); \
	  printf '%-28s %s, %d activity errors, %d windows and openings judged\n' "$$(echo $$run | cut -c1-28)" "$${last:-no verdict}" $$errors $$judged; \
	  if [ "$$last" != "BENCH PASS" ] || [ $$errors -ne 0 ]; then status=1; fi; \
	done; \
	if grep -q -E "^ACTIVITY .* judged 0 (windows|openings)" $(ACTIVITY_DIR)/test=workload.log; then \
	  grep -E "^ACTIVITY .* judged 0 (windows|openings)" $(ACTIVITY_DIR)/test=workload.log; echo "activity: a checker judged nothing in the workload"; status=1; fi; \
	exit $$status

# The checks must fail on eight enables held at 1: the accumulator's read-data gate, its
# macro's read enable (a mutant that sign-off's functional runs leave alive), the left
# partial-sum gates of the correlator (another such mutant, seen only with gaps in the traffic),
# and the five gates of release 1.4: the port flops of the skews, the target and the update
# word, and the history's and the accumulator's write registers.
# Each case: file, sed expression, run and the checker's name in the expected error, split by ~.
ACTIVITY_CASES = \
  "itc_accumulator.sv~s/\.enable      (read_c),/.enable      (1'b1),/~+test=workload~accumulator read-data gate" \
  "itc_sram_1p_256x48.sv~s/(enable \& .write)/(1'b1)/~+test=workload~accumulator macro read" \
  "itc_correlator.sv~s/\.enable      (left_add | (|left_clear)),/.enable      (1'b1),/~+test=gaps@+seed=3~correlator partial-sum gate" \
  "itc_group_input.sv~s/\.enable      (cfg_skew != skew_q),/.enable      (1'b1),/~+test=workload~skew port gate" \
  "itc_correlator.sv~s/\.enable      (cfg_target != target_port_q),/.enable      (1'b1),/~+test=workload~target port gate" \
  "itc_coefficients.sv~s/\.enable      (upd_coef_data != write_data_q),/.enable      (1'b1),/~+test=workload~update word port gate" \
  "itc_history.sv~s/\.enable      (word_complete),/.enable      (1'b1),/~+test=workload~history write-word gate" \
  "itc_accumulator.sv~s/\.enable      (corr_valid \& slot_op \& slot_write),/.enable      (1'b1),/~+test=workload~accumulator write-word gate"

activity-test:
	@status=0; index=0; for case in $(ACTIVITY_CASES); do \
	  file=$$(echo "$$case" | cut -d'~' -f1); edit=$$(echo "$$case" | cut -d'~' -f2); \
	  run=$$(echo "$$case" | cut -d'~' -f3); name=$$(echo "$$case" | cut -d'~' -f4); \
	  index=$$((index + 1)); dir=$(ACTIVITY_DIR)/stuck_$${index}_$${file%.sv}; \
	  rm -rf $$dir && mkdir -p $$dir && cp rtl/*.sv $$dir/; \
	  sed -i "$$edit" $$dir/$$file; \
	  if cmp -s rtl/$$file $$dir/$$file; then echo "activity-test: $$file was not changed"; status=1; continue; fi; \
	  $(call activity_run,$$dir,$$dir.log,$$run); \
	  if grep -q "activity: $$name" $$dir.log; then \
	    grep -m 1 "activity: $$name" $$dir.log; echo "activity checks reject the $$name held open in $$file"; \
	  else echo "activity checks passed the $$name held open in $$file"; status=1; fi; \
	done; exit $$status

.PHONY: activity activity-test

# RELEASE COMPARISON
# The group against release 1.2's, taken from git at COMPARE_RELEASE with every module and package
# renamed r12_*, both on the same macro and cell models. Seeds 1 to 3, each must end on BENCH PASS.
# Release 1.2 is commit 5c8145d, tag v1.2 where the clone has its tags. COMPARE_OFFSET is the
# number of stages that this release adds to the sample path, by which its det_sample follows
# release 1.2's. COMPARE_FAIL_OFFSET is the same for the MBIST fail bits: the BIST collar's
# registered compare of release 1.4 gives them one cycle more.
COMPARE_RELEASE ?= 5c8145d
COMPARE_OFFSET ?= 0
COMPARE_FAIL_OFFSET ?= 1
COMPARE_DIR = $(BUILD)/release_compare
COMPARE_OLD = $(COMPARE_DIR)/v1.2
COMPARE_BENCH = tests/itc_group_release_compare_tb.sv
COMPARE_SEEDS = 1 2 3
GROUP_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/itc_group.json'))['files']))")

# compare_run RTL_DIR LOG SEED OFFSET [FAIL_OFFSET]: one run in Poppy
define compare_run
poppy sim $(addprefix $(1)/,$(notdir $(GROUP_RTL))) -f $(COMPARE_OLD)/files.f $(BENCH_MODELS) $(COMPARE_BENCH) \
  --top itc_group_release_compare_tb --seed $(3) +seed=$(3) +sample_offset=$(4) +fail_offset=$(or $(5),$(COMPARE_FAIL_OFFSET)) > $(2) 2>&1
endef

# The macro models and kit cells are shared by both copies, so their names must come through the
# renaming unchanged.
release-compare-copy:
	@git rev-parse -q --verify '$(COMPARE_RELEASE)^{commit}' > /dev/null \
	  || { echo "release-compare: $(COMPARE_RELEASE) is not in this clone (fetch its tag, or give COMPARE_RELEASE=COMMIT)"; exit 1; }
	@rm -rf $(COMPARE_OLD) && mkdir -p $(COMPARE_OLD)
	@for file in $$(git show '$(COMPARE_RELEASE):designs/itc_group.json' \
	    | python3 -c "import json, sys; print(' '.join(json.load(sys.stdin)['files']))"); do \
	  git show '$(COMPARE_RELEASE):'$$file > $(COMPARE_OLD)/$$(basename $$file) || exit 1; \
	  echo $(COMPARE_OLD)/$$(basename $$file) >> $(COMPARE_OLD)/files.f; \
	done
	@cd $(COMPARE_OLD) && sed -n -E 's/^\s*(module|package)\s+(\w+).*/\2/p' *.sv | sort -u > names.txt \
	  && sed -E 's/.*/s\/\\b&\\b\/r12_&\/g/' names.txt > rename.sed \
	  && grep -ohE '\b(RM_IHPSG13_|sg13g2_)\w+' *.sv | sort -u > cells.txt \
	  && sed -i -E -f rename.sed *.sv
	@cd $(COMPARE_OLD) && ! grep -nE '^\s*(module|package)\s+' *.sv | grep -vE '(module|package)\s+r12_' \
	  || { echo "release-compare: a module or package kept its name"; exit 1; }
	@cd $(COMPARE_OLD) && ! grep -nwF -f names.txt *.sv || { echo "release-compare: a reference kept its old name"; exit 1; }
	@cd $(COMPARE_OLD) && grep -ohE '\b(RM_IHPSG13_|sg13g2_)\w+' *.sv | sort -u | diff cells.txt - \
	  || { echo "release-compare: the renaming touched a macro or kit cell"; exit 1; }
	@for cell in $$(cat $(COMPARE_OLD)/cells.txt); do \
	  grep -qE "^module $$cell\b" $(BENCH_MODELS) || { echo "release-compare: no model of $$cell"; exit 1; }; \
	done
	@echo "release-compare: $$(wc -l < $(COMPARE_OLD)/files.f) files of $(COMPARE_RELEASE), $$(wc -l < $(COMPARE_OLD)/names.txt) modules and packages renamed r12_*, kept $$(paste -sd ' ' $(COMPARE_OLD)/cells.txt)"

release-compare: release-compare-copy
	@status=0; for seed in $(COMPARE_SEEDS); do \
	  log=$(COMPARE_DIR)/seed$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(call compare_run,rtl,$$log,$$seed,$(COMPARE_OFFSET)); \
	  end=$$(date +%s.%N); \
	  last=$$(tail -n 1 $$log); \
	  printf 'seed %s %6.1f s  %s\n' $$seed $$(echo "$$end - $$start" | bc) "$$last"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q "^ERROR" $$log; then grep -E "^(MISMATCH|ERROR)" $$log; status=1; fi; \
	done; \
	exit $$status

# The comparison must fail on a copy of this release whose active sets load on coef_swap itself,
# one cycle early, and on this release taken one cycle later than it is. A copy with one more
# register on det_sample must pass at that later offset and fail at its own. This release's MBIST
# fail bits must fail when compared without their offset.
release-compare-test: release-compare-copy
	@rm -rf $(COMPARE_DIR)/early_swap && mkdir -p $(COMPARE_DIR)/early_swap
	@cp $(GROUP_RTL) $(COMPARE_DIR)/early_swap/
	@sed -i 's/\.enable      (swap_r),/.enable      (coef_swap),/' $(COMPARE_DIR)/early_swap/itc_coefficients.sv
	@test $$(grep -c '\.enable      (coef_swap),' $(COMPARE_DIR)/early_swap/itc_coefficients.sv) -eq 2 \
	  || { echo "release-compare-test: the active sets' gates were not found"; exit 1; }
	@log=$(COMPARE_DIR)/early_swap.log; \
	$(call compare_run,$(COMPARE_DIR)/early_swap,$$log,1,$(COMPARE_OFFSET)); \
	grep -m 3 "^MISMATCH" $$log; tail -n 1 $$log; \
	if tail -n 1 $$log | grep -q "^BENCH FAIL" && grep -q "^MISMATCH .* det_sample:" $$log; then \
	  echo "the comparison rejects the active sets swapped one cycle early"; \
	else echo "the comparison passed the active sets swapped one cycle early"; exit 1; fi
	@log=$(COMPARE_DIR)/wrong_offset.log; \
	$(call compare_run,rtl,$$log,1,$$(($(COMPARE_OFFSET) + 1))); \
	grep -m 3 "^MISMATCH" $$log; tail -n 1 $$log; \
	if tail -n 1 $$log | grep -q "^BENCH FAIL" && grep -q "^MISMATCH .* det_sample:" $$log; then \
	  echo "the comparison rejects an offset of $$(($(COMPARE_OFFSET) + 1)) on a sample path of offset $(COMPARE_OFFSET)"; \
	else echo "the comparison passed an offset of $$(($(COMPARE_OFFSET) + 1)) on a sample path of offset $(COMPARE_OFFSET)"; exit 1; fi
	@rm -rf $(COMPARE_DIR)/added_stage && mkdir -p $(COMPARE_DIR)/added_stage
	@cp $(GROUP_RTL) $(COMPARE_DIR)/added_stage/
	@sed -i -e 's/^\(    \.det_sample *\)(det_sample),/\1(det_sample_early),/' \
	  -e 's|^  // CANCELLER$$|&\n  logic [79:0] det_sample_early;\n  always_ff @(posedge clk or negedge rst_n)\n    if (!rst_n) det_sample <= '"'0;"'\n    else det_sample <= det_sample_early;\n|' \
	  $(COMPARE_DIR)/added_stage/itc_group.sv
	@test $$(grep -c 'det_sample_early' $(COMPARE_DIR)/added_stage/itc_group.sv) -eq 3 \
	  || { echo "release-compare-test: the register on det_sample was not added"; exit 1; }
	@log=$(COMPARE_DIR)/added_stage.log; \
	$(call compare_run,$(COMPARE_DIR)/added_stage,$$log,1,$$(($(COMPARE_OFFSET) + 1))); \
	tail -n 1 $$log; \
	if tail -n 1 $$log | grep -q "^BENCH PASS" && ! grep -q "^ERROR" $$log; then \
	  echo "the comparison takes one added register on det_sample as an offset of $$(($(COMPARE_OFFSET) + 1))"; \
	else grep -m 3 -E "^(MISMATCH|ERROR)" $$log; echo "the comparison failed one added register at an offset of $$(($(COMPARE_OFFSET) + 1))"; exit 1; fi
	@log=$(COMPARE_DIR)/added_stage_no_offset.log; \
	$(call compare_run,$(COMPARE_DIR)/added_stage,$$log,1,$(COMPARE_OFFSET)); \
	grep -m 3 "^MISMATCH" $$log; tail -n 1 $$log; \
	if tail -n 1 $$log | grep -q "^BENCH FAIL" && grep -q "^MISMATCH .* det_sample:" $$log; then \
	  echo "the comparison rejects one added register at an offset of $(COMPARE_OFFSET)"; \
	else echo "the comparison passed one added register at an offset of $(COMPARE_OFFSET)"; exit 1; fi
	@log=$(COMPARE_DIR)/fail_offset_0.log; \
	$(call compare_run,rtl,$$log,1,$(COMPARE_OFFSET),0); \
	grep -m 3 "^MISMATCH" $$log; tail -n 1 $$log; \
	if [ $(COMPARE_FAIL_OFFSET) -eq 0 ]; then echo "release-compare-test: COMPARE_FAIL_OFFSET is 0, no case to fail"; exit 1; fi; \
	if tail -n 1 $$log | grep -q "^BENCH FAIL" && grep -q "^MISMATCH .* bist_fail:" $$log; then \
	  echo "the comparison rejects the MBIST fail bits taken without their offset of $(COMPARE_FAIL_OFFSET)"; \
	else echo "the comparison passed the MBIST fail bits without their offset of $(COMPARE_FAIL_OFFSET)"; exit 1; fi

.PHONY: release-compare-copy release-compare release-compare-test
