# ECO 2 at the top (release 1.6): the register port under its own reset, as a metal-only ECO on
# release 1.5's routed top with the spare cells. The patched RTL and bench, their synthesis by
# gatesyn as the reference for equivalence, the connection table applied to the released top's
# routed database by laypnr, and the ECO'd top's GDS, views and checks. Included by the Makefile.

ECO2 = itc_top_eco2
ECO2_DIR = $(BUILD)/$(ECO2)
ECO2_RTL_PATCH = eco/itc_top_eco2_rtl.patch
ECO2_BENCH_PATCH = eco/itc_top_eco2_tb.patch
ECO2_SOURCES = $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/models/*.v model/*.sv tests/*.sv))
# The patched copy keeps the file list of the top's design description.
ECO2_RTL = $(addprefix $(ECO2_DIR)/,$(call level_rtl,itc_top))
ECO2_THREADS = $(call level_threads,itc_top)

# PATCHED SOURCES
# rtl/, tb/, tests/ and model/ are copied and patched under the ECO's folder.
$(ECO2_DIR)/sources.hash: $(ECO2_SOURCES) $(ECO2_RTL_PATCH) $(wildcard $(ECO2_BENCH_PATCH)) FORCE
	$(write_hash)

$(ECO2_DIR)/sources.done: $(ECO2_DIR)/sources.hash
	rm -rf $(ECO2_DIR)/rtl $(ECO2_DIR)/tb $(ECO2_DIR)/model $(ECO2_DIR)/tests
	mkdir -p $(ECO2_DIR)/logs $(ECO2_DIR)/reports
	cp -r rtl tb model tests $(ECO2_DIR)/
	patch -p1 -d $(ECO2_DIR) < $(ECO2_RTL_PATCH)
	$(if $(wildcard $(ECO2_BENCH_PATCH)),patch -p1 -d $(ECO2_DIR) < $(ECO2_BENCH_PATCH))
	@echo "$(ECO2_RTL_PATCH) $(wildcard $(ECO2_BENCH_PATCH))" > $@

eco2-sources: $(ECO2_DIR)/sources.done

# SYNTHESIS
# The patched RTL, synthesized as the released top was, as the reference that equivalence
# proves the ECO'd netlist against
$(ECO2_DIR)/synth.hash: private HASH_THREADS = $(ECO2_THREADS)
$(ECO2_DIR)/synth.hash: tools/synth.tcl $(ECO2_DIR)/sources.done $(call level_sdc,itc_top) $(SYNTH_INPUTS_itc_top) FORCE
	@mkdir -p $(dir $@)
	@{ echo "threads=$(ECO2_THREADS)"; sha256sum tools/synth.tcl $(call level_sdc,itc_top) $(SYNTH_INPUTS_itc_top); \
	   cd $(ECO2_DIR) && sha256sum $(call level_rtl,itc_top); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO2_DIR)/synth.v: $(ECO2_DIR)/synth.hash
	cd $(ECO2_DIR) && THREADS=$(ECO2_THREADS) SYNTH_EXTRA_LEF="$(abspath $(SYNTH_LEF_itc_top))" \
	  SYNTH_EXTRA_LIBERTY="$(abspath $(SYNTH_LIBERTY_itc_top))" SYNTH_BLACKBOX="$(SYNTH_BLACKBOX_itc_top)" \
	  $(GATESYN) $(CURDIR)/tools/synth.tcl itc_top synth.v.tmp $(CURDIR)/constraints/itc_top_170_func.sdc reports $(call level_rtl,itc_top) \
	  > logs/synth.log 2>&1 || { tail -30 logs/synth.log; exit 1; }
	@mv -f $@.tmp $@
	@awk '$$1 ~ /^sg13g2_/ { total++; if ($$1 !~ /^sg13g2_(buf|dlygate|tie)/) logic++ } \
	  END { printf "cells %d, logic cells without buffers and ties %d\n", total, logic }' $@ \
	  | tee $(ECO2_DIR)/reports/synth_count.txt

eco2-synth: $(ECO2_DIR)/synth.v

.PHONY: eco2-sources eco2-synth
SIGNOFF_ARGS_itc_top_eco2 = -D build_dir=$(BUILD)
SIGNOFF_ARGS_itc_top_eco2_170 = -D build_dir=$(BUILD)

# ECO STAGE
# The connection table applied to release 1.5's routed top, rebuilt from the frozen files
$(ECO2_DIR)/eco2.hash: private HASH_THREADS = $(ECO2_THREADS)
# Three sessions: the edits, the routes of the touched nets with every other wire held, and the
# spliced layout's checks and database.
$(ECO2_DIR)/eco2.hash: flow/itc_top/setup.tcl $(addprefix flow/$(ECO2)/,setup.tcl eco2.tcl route.tcl finish.tcl) $(FLOW_LIB) \
  $(call level_sdc,itc_top) scripts/splice_def.py eco/itc_top_eco2_connections.txt $(BUILD)/itc_top/eco.odb $(LAYOUT_INPUTS_itc_top) FORCE
	$(write_hash)

$(ECO2_DIR)/eco2.odb: $(ECO2_DIR)/eco2.hash
	@mkdir -p $(ECO2_DIR)/logs $(ECO2_DIR)/reports
	THREADS=$(ECO2_THREADS) LEVEL=itc_top $(LAYPNR) -exit flow/$(ECO2)/eco2.tcl > $(ECO2_DIR)/logs/eco2.log 2>&1 \
	  || { tail -40 $(ECO2_DIR)/logs/eco2.log; exit 1; }
	THREADS=$(ECO2_THREADS) LEVEL=itc_top $(LAYPNR) -exit flow/$(ECO2)/route.tcl > $(ECO2_DIR)/logs/route.log 2>&1 \
	  || { tail -40 $(ECO2_DIR)/logs/route.log; exit 1; }
	python3 scripts/splice_def.py $(ECO2_DIR)/eco2_edits.def $(ECO2_DIR)/eco2_routes.def $(ECO2_DIR)/reports/eco2.rerouted \
	  $(ECO2_DIR)/eco2.def $(ECO2_DIR)/reports/eco2.moved > $(ECO2_DIR)/logs/splice.log 2>&1 || { cat $(ECO2_DIR)/logs/splice.log; exit 1; }
	THREADS=$(ECO2_THREADS) LEVEL=itc_top $(LAYPNR) -exit flow/$(ECO2)/finish.tcl > $(ECO2_DIR)/logs/finish.log 2>&1 \
	  || { tail -40 $(ECO2_DIR)/logs/finish.log; exit 1; }
	@test -s $@
	@grep -E "^eco2: (.* spare cells used|.* to route anew)" $(ECO2_DIR)/logs/eco2.log | cut -c1-200
	@grep -E "^eco2 route: " $(ECO2_DIR)/logs/route.log
	@cat $(ECO2_DIR)/logs/splice.log
	@grep -E "^eco2: (antenna|slow corner)" $(ECO2_DIR)/logs/finish.log

eco2: $(ECO2_DIR)/eco2.odb

$(ECO2_DIR)/itc_top.gds: $(ECO2_DIR)/eco2.odb $(GROUP_VIEWS).gds $(GROUP_VIEWS).lef scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $(ECO2_DIR)/eco2.def $@ --block $(GROUP_VIEWS).lef $(GROUP_VIEWS).gds \
	  > $(ECO2_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO2_DIR)/logs/gds.log; exit 1; }

gds-$(ECO2): $(ECO2_DIR)/itc_top.gds

.PHONY: eco2 gds-$(ECO2)

# VIEWS
# The ECO'd top's abstract and timing views, one laypnr run a corner, on sign-off's extraction of
# the ECO'd layout. Its files keep the design's name, itc_top.
NETLIST_STAGE_$(ECO2) = eco2
VIEW_NAME_$(ECO2) = itc_top
VIEW_SIGNOFF_ARGS_$(ECO2) = -D build_dir=$(BUILD)
SPARES_USED_$(ECO2) = $(ECO2_DIR)/reports/eco2_spares_used.txt
LAYOUT_INPUTS_$(ECO2) = $(LAYOUT_INPUTS_itc_top)
VIEW_INPUTS_$(ECO2) = $(GROUP_VIEWS).lef $(GROUP_VIEWS)_%.lib \
  $(addprefix $(BUILD)/views/extraction/$(ECO2)/parasitics/,slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef)

$(ECO2_DIR)/itc_top_%.lib: $(ECO2_DIR)/eco2.odb flow/$(ECO2)/views.tcl flow/$(ECO2)/setup.tcl scripts/view_constraints.tcl $(VIEW_INPUTS_$(ECO2))
	@mkdir -p $(ECO2_DIR)/logs
	THREADS=$(call view_threads,$(ECO2)) LEVEL=itc_top CORNER=$* $(LAYPNR) -exit flow/$(ECO2)/views.tcl \
	  > $(ECO2_DIR)/logs/views_$*.log 2>&1 || { tail -40 $(ECO2_DIR)/logs/views_$*.log; exit 1; }

$(ECO2_DIR)/itc_top.lef: $(ECO2_DIR)/itc_top_slow.lib

views-$(ECO2): $(ECO2_DIR)/itc_top_slow.lib $(ECO2_DIR)/itc_top_typ.lib $(ECO2_DIR)/itc_top_fast.lib

# The ECO'd top must drop into release 1.5's place: its abstract is release 1.5's, line for line
# once the pins are in name order. The ECO'd database, read back from its DEF, lists the supply
# pins first.
eco2-lef-compare: $(ECO2_DIR)/itc_top.lef $(BUILD)/itc_top/itc_top.lef scripts/sort_lef_pins.py
	@mkdir -p $(ECO2_DIR)/reports
	@python3 scripts/sort_lef_pins.py $(BUILD)/itc_top/itc_top.lef $(ECO2_DIR)/reports/release15_sorted.lef
	@python3 scripts/sort_lef_pins.py $(or $(ECO2_LEF_UNDER_TEST),$(ECO2_DIR)/itc_top.lef) $(ECO2_DIR)/reports/eco2_sorted.lef
	@if diff $(ECO2_DIR)/reports/release15_sorted.lef $(ECO2_DIR)/reports/eco2_sorted.lef > $(ECO2_DIR)/reports/lef_compare.diff; then \
	  echo "PASS lef: the ECO'd top's abstract matches release 1.5's ($$(grep -c '^ *PIN ' $(ECO2_DIR)/itc_top.lef) pins)"; \
	else head -20 $(ECO2_DIR)/reports/lef_compare.diff; echo "FAIL lef: the ECO'd top's abstract differs from release 1.5's"; exit 1; fi

# One antenna figure of one pin changed in a copy of the ECO'd abstract must fail.
eco2-lef-compare-test: $(ECO2_DIR)/itc_top.lef
	@mkdir -p $(ECO2_DIR)/tests
	@awk '!done && /ANTENNAPARTIALMETALAREA/ { sub(/AREA [0-9.]+/, "AREA 99.990000"); done = 1 } { print }' $(ECO2_DIR)/itc_top.lef \
	  > $(ECO2_DIR)/tests/changed.lef
	@if $(MAKE) --no-print-directory eco2-lef-compare ECO2_LEF_UNDER_TEST=$(ECO2_DIR)/tests/changed.lef > $(ECO2_DIR)/tests/lef_compare.log 2>&1; then \
	  echo "eco2-lef-compare passed a changed antenna figure"; exit 1; fi
	@grep -q "^FAIL lef: " $(ECO2_DIR)/tests/lef_compare.log && echo "eco2-lef-compare rejects a changed antenna figure" \
	  || { cat $(ECO2_DIR)/tests/lef_compare.log; echo "eco2-lef-compare failed the changed abstract for another reason"; exit 1; }

.PHONY: views-$(ECO2) eco2-lef-compare eco2-lef-compare-test

# EQUIVALENCE
# The ECO'd netlist against the patched RTL, and the frozen flow's last netlist against the frozen RTL
equiv-$(ECO2): $(ECO2_DIR)/eco2.odb $(ECO2_DIR)/sources.done
	EQUIV_BLACKBOX="$(SYNTH_BLACKBOX_itc_top)" tools/equiv.sh itc_top $(ECO2_DIR)/eco2.v $(ECO2_DIR)/equiv $(ECO2_RTL)

# OUR OWN CHECKS ON THE ECO'D TOP
# As on the released top, with the ECO'd netlist, its sign-off out folders and the patched RTL,
# at both grades
ECO2_CHECKS_DIR = $(CHECKS_DIR)/$(ECO2)

scan-shift-$(ECO2): SCAN_DIR = $(ECO2_CHECKS_DIR)/scan
scan-shift-$(ECO2):
	$(call require,$(BUILD)/itc_group/eco.v $(ECO2_DIR)/eco2.v)
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(ECO2_DIR)/eco2.v --partition itc_group $(BUILD)/itc_group/eco.v \
	  --plusargs $(SCAN_DIR)/top_chains.f
	$(call scan_run,top,scan_shift_tb,top_chains.f,$(BUILD)/itc_group/eco.v $(ECO2_DIR)/eco2.v)

four-state-$(ECO2):
	$(call require,$(ECO2_DIR)/sources.done)
	@mkdir -p $(ECO2_CHECKS_DIR)/four_state
	(cd $(ECO2_CHECKS_DIR)/four_state && timeout $(CHECK_TIMEOUT) $(POPPY) sim -nospecify -DFUNCTIONAL $(CELL_MODELS) $(FOUR_STATE_SRAMS) \
	  $(call ABSOLUTE,$(ECO2_RTL) tests/four_state_top_tb.sv) --top four_state_top_tb > top.log 2>&1; \
	  status=$$?; grep -E "^FOUR_STATE" top.log; test $$status -eq 0 && grep -q "^FOUR_STATE PASS" top.log)

$(addprefix flat-timing-$(ECO2)-,$(GRADES)): flat-timing-$(ECO2)-%:
	$(MAKE) --no-print-directory flat-timing GRADE=$* \
	  SIGNOFF_OUT_itc_top=$(BUILD)/signoff/$(call grade_config,$(ECO2),$*) CHECKS_DIR=$(ECO2_CHECKS_DIR)

$(addprefix port-delays-$(ECO2)-,$(GRADES)): port-delays-$(ECO2)-%:
	$(MAKE) --no-print-directory port-delays GRADE=$* PORT_SOURCE=$(BUILD)/signoff/$(call grade_config,$(ECO2),$*) \
	  PORT_DIR=$(ECO2_CHECKS_DIR)/port_delays_$*

check-floorplan-$(ECO2): check-floorplan-itc_group
	$(call require,$(ECO2_DIR)/eco2.def $(ECO2_DIR)/reports/eco2_spares_used.txt)
	LEVEL=itc_top CHECK_DEF=$(ECO2_DIR)/eco2.def SPARES_USED=$(ECO2_DIR)/reports/eco2_spares_used.txt \
	  PIN_ORDER_TABLE=doc/pin_order_itc_top.rst $(LAYPNR) -exit scripts/check_floorplan.tcl \
	  > $(ECO2_DIR)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|check)" $(ECO2_DIR)/logs/check_floorplan.log; exit $$status

checks-$(ECO2):
	$(MAKE) -k scan-shift-$(ECO2) four-state-$(ECO2) $(addprefix flat-timing-$(ECO2)-,$(GRADES)) check-floorplan-$(ECO2) \
	  $(addprefix port-delays-$(ECO2)-,$(GRADES))

.PHONY: equiv-$(ECO2) scan-shift-$(ECO2) four-state-$(ECO2) check-floorplan-$(ECO2) checks-$(ECO2) \
  $(addprefix flat-timing-$(ECO2)-,$(GRADES)) $(addprefix port-delays-$(ECO2)-,$(GRADES))

# PICTURES
# The changed strip along the top's north edge, from the register port to lane 3: the used spares,
# the cells whose pins moved and the nets routed anew over the standing cells
ECO2_AREA = 200 1800 3250 2040
doc/images/itc_top_eco2_area.png: $(ECO2_DIR)/eco2.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py $(ECO2_DIR)/eco2.def $(ECO2_DIR)/reports/eco2_area.svg \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --area $(ECO2_AREA) --width 3600 \
	  --changed $$(awk '$$1 == "pin" || $$1 == "tie" { split($$2, name, "/"); if (name[1] !~ /^spare_/) print name[1] }' $(ECO2_DIR)/reports/eco2_connections.txt | sed 's/\\//g') \
	  --new $$(awk '!/^#/ { print $$1 }' $(ECO2_DIR)/reports/eco2_spares_used.txt) --net $$(cat $(ECO2_DIR)/reports/eco2.rerouted | sed 's/\\//g')
	convert $(ECO2_DIR)/reports/eco2_area.svg -colors 64 $@

images-$(ECO2): doc/images/itc_top_eco2_area.png

.PHONY: images-$(ECO2)
