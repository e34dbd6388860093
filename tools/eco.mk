# ECO 1 at the top: the patched RTL and bench, their synthesis by gatesyn, and the edits on the
# released top's routed database by laypnr. Included by the Makefile.

ECO1 = itc_top_eco1
ECO1_DIR = $(BUILD)/$(ECO1)
ECO1_RTL_PATCH = eco/itc_top_eco1_rtl.patch
ECO1_BENCH_PATCH = eco/itc_top_eco1_tb.patch
ECO1_SOURCES = $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/models/*.v model/*.sv))
# The patched copy keeps the file list of the top's design description.
ECO1_RTL = $(addprefix $(ECO1_DIR)/,$(call level_rtl,itc_top))
ECO1_THREADS = $(call level_threads,itc_top)
ECO1_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(GROUP_VIEWS)_slow.lib

# PATCHED SOURCES
# rtl/, tb/ and model/ are copied and patched under the ECO's folder.
$(ECO1_DIR)/sources.hash: $(ECO1_SOURCES) $(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCH) FORCE
	$(write_hash)

$(ECO1_DIR)/sources.done: $(ECO1_DIR)/sources.hash
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $(ECO1_DIR)/model
	mkdir -p $(ECO1_DIR)/logs $(ECO1_DIR)/reports
	cp -r rtl tb model $(ECO1_DIR)/
	patch -p1 -d $(ECO1_DIR) < $(ECO1_RTL_PATCH)
	patch -p1 -d $(ECO1_DIR) < $(ECO1_BENCH_PATCH)
	@echo "$(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCH)" > $@

eco1-sources: $(ECO1_DIR)/sources.done

# SYNTHESIS
$(ECO1_DIR)/synth.hash: private HASH_THREADS = $(ECO1_THREADS)
$(ECO1_DIR)/synth.hash: tools/synth.tcl $(ECO1_DIR)/sources.done $(call level_sdc,itc_top) $(SYNTH_INPUTS_itc_top) FORCE
	@mkdir -p $(dir $@)
	@{ echo "threads=$(ECO1_THREADS)"; sha256sum tools/synth.tcl $(call level_sdc,itc_top) $(SYNTH_INPUTS_itc_top); \
	   cd $(ECO1_DIR) && sha256sum $(call level_rtl,itc_top); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO1_DIR)/synth.v: $(ECO1_DIR)/synth.hash
	cd $(ECO1_DIR) && THREADS=$(ECO1_THREADS) SYNTH_EXTRA_LEF="$(abspath $(SYNTH_LEF_itc_top))" \
	  SYNTH_EXTRA_LIBERTY="$(abspath $(SYNTH_LIBERTY_itc_top))" SYNTH_BLACKBOX="$(SYNTH_BLACKBOX_itc_top)" \
	  $(GATESYN) $(CURDIR)/tools/synth.tcl itc_top synth.v.tmp $(CURDIR)/constraints/itc_top_func.sdc reports $(call level_rtl,itc_top) \
	  > logs/synth.log 2>&1 || { tail -30 logs/synth.log; exit 1; }
	@mv -f $@.tmp $@
	@awk '$$1 ~ /^sg13g2_/ { total++; if ($$1 !~ /^sg13g2_(buf|dlygate|tie)/) logic++ } \
	  END { printf "cells %d, logic cells without buffers and ties %d\n", total, logic }' $@ \
	  | tee $(ECO1_DIR)/reports/synth_count.txt

eco1-synth: $(ECO1_DIR)/synth.v

# EDITS
# The registers whose inputs differ between the released top's synthesis and the patched one,
# with the new cones, as commands for the ECO stage
$(ECO1_DIR)/edits.tcl: $(ECO1_DIR)/synth.v $(BUILD)/itc_top/synth.v $(BUILD)/itc_top/eco.odb scripts/eco_cones.py $(GROUP_VIEWS)_slow.lib
	python3 scripts/eco_cones.py $(addprefix --liberty ,$(ECO1_LIBERTY)) --old $(BUILD)/itc_top/synth.v \
	  --new $(ECO1_DIR)/synth.v --layout $(BUILD)/itc_top/eco.v --tcl $@.tmp --report $(ECO1_DIR)/reports/edits.txt \
	  > $(ECO1_DIR)/logs/edits.log 2>&1 || { cat $(ECO1_DIR)/logs/edits.log; exit 1; }
	@mv -f $@.tmp $@
	@tail -n 4 $(ECO1_DIR)/reports/edits.txt

# The edit script must refuse a layout that is not the old netlist's: here the patched netlist
# stands in for the old one, so the layout differs from it at every changed input.
eco1-edits-test: $(ECO1_DIR)/synth.v $(BUILD)/itc_top/eco.odb
	@mkdir -p $(BUILD)/tests
	@if python3 scripts/eco_cones.py $(addprefix --liberty ,$(ECO1_LIBERTY)) --old $(ECO1_DIR)/synth.v \
	  --new $(ECO1_DIR)/synth.v --layout $(BUILD)/itc_top/eco.v --tcl $(BUILD)/tests/eco_edits_bad.tcl \
	  --report $(BUILD)/tests/eco_edits_bad.txt > $(BUILD)/tests/eco_edits_bad.log 2>&1; then \
	  echo "eco_cones.py passed a layout that differs from the old netlist"; exit 1; \
	elif grep -q "^FAIL the layout differs from the old netlist" $(BUILD)/tests/eco_edits_bad.txt; then \
	  grep -c "^FAIL the layout differs" $(BUILD)/tests/eco_edits_bad.txt | sed 's/^/eco_cones.py rejects the bad case: /; s/$$/ inputs differ/'; \
	else cat $(BUILD)/tests/eco_edits_bad.log; echo "eco_cones.py failed the bad case for another reason"; exit 1; fi

# ECO STAGE
$(ECO1_DIR)/eco1.hash: private HASH_THREADS = $(ECO1_THREADS)
$(ECO1_DIR)/eco1.hash: flow/itc_top/setup.tcl flow/$(ECO1)/setup.tcl flow/$(ECO1)/eco1.tcl $(FLOW_LIB) $(call level_sdc,itc_top) $(ECO1_DIR)/edits.tcl \
  $(BUILD)/itc_top/eco.odb $(LAYOUT_INPUTS_itc_top) FORCE
	$(write_hash)

$(ECO1_DIR)/eco1.odb: $(ECO1_DIR)/eco1.hash
	@mkdir -p $(ECO1_DIR)/logs $(ECO1_DIR)/reports
	THREADS=$(ECO1_THREADS) LEVEL=itc_top $(LAYPNR) -exit flow/$(ECO1)/eco1.tcl > $(ECO1_DIR)/logs/eco1.log 2>&1 \
	  || { tail -40 $(ECO1_DIR)/logs/eco1.log; exit 1; }
	@test -s $@
	@grep -E "^eco1: (.* cells added|.* swept|.* routed anew|antenna|.* fill cells|slow corner)" $(ECO1_DIR)/logs/eco1.log | cut -c1-200

eco1: $(ECO1_DIR)/eco1.odb

$(ECO1_DIR)/itc_top.gds: $(ECO1_DIR)/eco1.odb $(GROUP_VIEWS).gds $(GROUP_VIEWS).lef scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $(ECO1_DIR)/eco1.def $@ --block $(GROUP_VIEWS).lef $(GROUP_VIEWS).gds \
	  > $(ECO1_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO1_DIR)/logs/gds.log; exit 1; }

gds-$(ECO1): $(ECO1_DIR)/itc_top.gds

.PHONY: eco1-sources eco1-synth eco1 eco1-edits-test gds-$(ECO1)

# VIEWS
# The ECO'd top's abstract and timing views, one laypnr run a corner, on sign-off's extraction of
# the ECO'd layout. Its files keep the design's name, itc_top.
NETLIST_STAGE_$(ECO1) = eco1
VIEW_NAME_$(ECO1) = itc_top
VIEW_SIGNOFF_ARGS_$(ECO1) = -D build_dir=$(BUILD)
LAYOUT_INPUTS_$(ECO1) = $(LAYOUT_INPUTS_itc_top)
VIEW_INPUTS_$(ECO1) = $(GROUP_VIEWS).lef $(GROUP_VIEWS)_%.lib \
  $(addprefix $(BUILD)/views/extraction/$(ECO1)/parasitics/,slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef)

$(ECO1_DIR)/itc_top_%.lib: $(ECO1_DIR)/eco1.odb flow/$(ECO1)/views.tcl flow/$(ECO1)/setup.tcl scripts/view_constraints.tcl $(VIEW_INPUTS_$(ECO1))
	@mkdir -p $(ECO1_DIR)/logs
	THREADS=$(call view_threads,$(ECO1)) LEVEL=itc_top CORNER=$* $(LAYPNR) -exit flow/$(ECO1)/views.tcl \
	  > $(ECO1_DIR)/logs/views_$*.log 2>&1 || { tail -40 $(ECO1_DIR)/logs/views_$*.log; exit 1; }

$(ECO1_DIR)/itc_top.lef: $(ECO1_DIR)/itc_top_slow.lib

views-$(ECO1): $(ECO1_DIR)/itc_top_slow.lib $(ECO1_DIR)/itc_top_typ.lib $(ECO1_DIR)/itc_top_fast.lib

.PHONY: views-$(ECO1)

# EQUIVALENCE
# The ECO'd netlist against the patched RTL
equiv-$(ECO1): $(ECO1_DIR)/eco1.odb
	EQUIV_BLACKBOX="$(SYNTH_BLACKBOX_itc_top)" tools/equiv.sh itc_top $(ECO1_DIR)/eco1.v $(ECO1_DIR)/equiv $(ECO1_RTL)

# OUR OWN CHECKS ON THE ECO'D TOP
# As on the released top, with the ECO'd netlist, its sign-off out folder and the patched RTL
SIGNOFF_OUT_$(ECO1) ?= $(BUILD)/signoff/$(ECO1)
ECO1_CHECKS_DIR = $(CHECKS_DIR)/$(ECO1)

scan-shift-$(ECO1): SCAN_DIR = $(ECO1_CHECKS_DIR)/scan
scan-shift-$(ECO1):
	$(call require,$(BUILD)/itc_group/finish.v $(ECO1_DIR)/eco1.v)
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(ECO1_DIR)/eco1.v --partition itc_group $(BUILD)/itc_group/finish.v \
	  --plusargs $(SCAN_DIR)/top_chains.f
	$(call scan_run,top,scan_shift_tb,top_chains.f,$(BUILD)/itc_group/finish.v $(ECO1_DIR)/eco1.v)

four-state-$(ECO1):
	$(call require,$(ECO1_DIR)/sources.done)
	@mkdir -p $(ECO1_CHECKS_DIR)/four_state
	(cd $(ECO1_CHECKS_DIR)/four_state && timeout $(CHECK_TIMEOUT) $(POPPY) sim -nospecify -DFUNCTIONAL $(CELL_MODELS) $(FOUR_STATE_SRAMS) \
	  $(call ABSOLUTE,$(ECO1_RTL) tests/four_state_top_tb.sv) --top four_state_top_tb > top.log 2>&1; \
	  status=$$?; grep -E "^FOUR_STATE" top.log; test $$status -eq 0 && grep -q "^FOUR_STATE PASS" top.log)

flat-timing-$(ECO1):
	$(MAKE) --no-print-directory flat-timing SIGNOFF_OUT_itc_top=$(SIGNOFF_OUT_$(ECO1)) CHECKS_DIR=$(ECO1_CHECKS_DIR)

port-delays-$(ECO1):
	$(MAKE) --no-print-directory port-delays PORT_SOURCE=$(SIGNOFF_OUT_$(ECO1)) PORT_DIR=$(ECO1_CHECKS_DIR)/port_delays

check-floorplan-$(ECO1): check-floorplan-itc_group
	$(call require,$(ECO1_DIR)/eco1.def)
	LEVEL=itc_top CHECK_DEF=$(ECO1_DIR)/eco1.def PIN_ORDER_TABLE=doc/pin_order_itc_top.rst $(LAYPNR) -exit scripts/check_floorplan.tcl \
	  > $(ECO1_DIR)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|check)" $(ECO1_DIR)/logs/check_floorplan.log; exit $$status

checks-$(ECO1):
	$(MAKE) -k scan-shift-$(ECO1) four-state-$(ECO1) flat-timing-$(ECO1) check-floorplan-$(ECO1) port-delays-$(ECO1) eco1-bench-frozen

.PHONY: equiv-$(ECO1) scan-shift-$(ECO1) four-state-$(ECO1) flat-timing-$(ECO1) port-delays-$(ECO1) check-floorplan-$(ECO1) checks-$(ECO1)

# PICTURES
# The changed area: new cells, changed flops and the nets routed anew over the standing cells
ECO1_AREA = 1380 1820 1690 1895
doc/images/itc_top_eco1_area.png: $(ECO1_DIR)/eco1.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py $(ECO1_DIR)/eco1.def $(ECO1_DIR)/reports/eco1_area.svg \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --area $(ECO1_AREA) \
	  --changed 'u_register_file.context_select*' 'u_register_file.read_data*' --new 'eco1_*' --net $$(cat $(ECO1_DIR)/reports/eco1.rerouted)
	convert $(ECO1_DIR)/reports/eco1_area.svg -colors 64 $@

$(ECO1_DIR)/reports/layout.png: $(ECO1_DIR)/eco1.odb scripts/layout_image.tcl
	LEVEL=itc_top IMAGE_DEF=$(ECO1_DIR)/eco1.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl \
	  > $(ECO1_DIR)/logs/image.log 2>&1 || { tail -20 $(ECO1_DIR)/logs/image.log; exit 1; }

images-$(ECO1): doc/images/itc_top_eco1_area.png $(ECO1_DIR)/reports/layout.png

.PHONY: images-$(ECO1)

# THE PATCHED BENCH ON THE FROZEN RTL
# The resets run of the patched bench, in the simulator Poppy, on release 1.1's RTL. It must fail
# there, on a CTX_DATA write caught by a core reset; this target passes when it does.
ECO1_MODELS = $(filter-out tb/models/kit_cells.v,$(sort $(wildcard tb/models/*.v))) tb/models/kit_cells.v
eco1-bench-frozen: $(ECO1_DIR)/sources.done
	@mkdir -p $(ECO1_CHECKS_DIR)/bench_frozen
	-(cd $(ECO1_CHECKS_DIR)/bench_frozen && timeout $(CHECK_TIMEOUT) $(POPPY) sim $(call ABSOLUTE,$(call level_rtl,itc_top) $(ECO1_MODELS)) \
	  $(addprefix $(abspath $(ECO1_DIR))/,model/itc_model.sv tb/itc_stimulus.sv tb/itc_tb.sv) --top itc_tb --seed 1 \
	  +test=resets +seed=7 +period_ns=6.45 > resets.log 2>&1)
	@grep -q "^BENCH FAIL" $(ECO1_CHECKS_DIR)/bench_frozen/resets.log \
	  || { tail -n 5 $(ECO1_CHECKS_DIR)/bench_frozen/resets.log; echo "the patched bench did not fail on release 1.1's RTL"; exit 1; }
	@grep -q "CTX_DATA write of context .* changed to" $(ECO1_CHECKS_DIR)/bench_frozen/resets.log \
	  || { tail -n 20 $(ECO1_CHECKS_DIR)/bench_frozen/resets.log; echo "the patched bench failed release 1.1's RTL for another reason"; exit 1; }
	@grep "^BENCH FAIL" $(ECO1_CHECKS_DIR)/bench_frozen/resets.log | sed 's/^/eco1-bench-frozen: the resets run on release 1.1: /'
	@grep -m 3 "CTX_DATA write of context .* changed to" $(ECO1_CHECKS_DIR)/bench_frozen/resets.log

.PHONY: eco1-bench-frozen
