# Our own checks in poppy and laypnr: scan shift, four-state run after reset, flat timing. Included by the Makefile.

POPPY ?= poppy
CHECKS_DIR ?= $(BUILD)/checks
KIT_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS = $(KIT_CELL_MODELS)/sg13g2_udp.v $(KIT_CELL_MODELS)/sg13g2_stdcell.v
ABSOLUTE = $(abspath $(1))
# A run that hangs fails, like one that breaks.
CHECK_TIMEOUT ?= 1200

# The layout databases belong to the layout rules, so these checks read them without making
# them: an input that is missing fails the check.
require = @for file in $(1); do test -s $$file || { echo "missing $$file"; exit 1; }; done

# SCAN SHIFT
# Netlists of each level's last stage (SCAN_STAGE=final: the ECO round's, which sign-off judges),
# or with SCAN_STAGE=place (or clock, route, finish) written here from that stage's database.
# Chain lengths are counted in the netlists.
SCAN_STAGE ?= final
SCAN_DIR = $(CHECKS_DIR)/scan_$(SCAN_STAGE)
SCAN_SEED ?= 1
scan_netlist = $(if $(filter final,$(SCAN_STAGE)),$(BUILD)/$(1)/$(call final_stage,$(1)).v,$(SCAN_DIR)/$(1).v)
SCAN_MODELS = $(CELL_MODELS) $(addprefix tb/models/,RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v)

define scan_netlist_rule
	@mkdir -p $(SCAN_DIR)
	@if [ "$(SCAN_STAGE)" = final ]; then \
	  test -s $(call scan_netlist,$(1)) || { echo "missing $(call scan_netlist,$(1))"; exit 1; }; \
	else \
	  test -s $(BUILD)/$(1)/$(SCAN_STAGE).odb || { echo "missing $(BUILD)/$(1)/$(SCAN_STAGE).odb"; exit 1; }; \
	  CHECK_ODB=$(BUILD)/$(1)/$(SCAN_STAGE).odb CHECK_NETLIST=$(SCAN_DIR)/$(1).v timeout $(CHECK_TIMEOUT) $(LAYPNR) -exit scripts/write_netlist.tcl \
	    > $(SCAN_DIR)/$(1)_netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/$(1)_netlist.log; exit 1; }; \
	fi
endef

# scan_run NAME TOP CHAIN_FILE EXTRA: one run of the simulator, which must pass
define scan_run
	(cd $(SCAN_DIR) && timeout $(CHECK_TIMEOUT) $(POPPY) sim -nospecify $(call ABSOLUTE,$(SCAN_MODELS) $(4) tests/scan_shift_check.sv tests/$(2).sv) \
	  --top $(2) -f $(3) +seed=$(SCAN_SEED) $(5) > $(1).log 2>&1; \
	  status=$$?; grep -E "^SCAN" $(1).log; test $$status -eq 0 && grep -q "^SCAN PASS" $(1).log)
endef

scan-shift-group:
	$(call scan_netlist_rule,itc_group)
	python3 scripts/scan_chains.py $(call scan_netlist,itc_group) --plusargs $(SCAN_DIR)/group_chains.f
	$(call scan_run,group,scan_shift_group_tb,group_chains.f,$(call scan_netlist,itc_group))

scan-shift:
	$(call scan_netlist_rule,itc_group)
	$(call scan_netlist_rule,itc_top)
	python3 scripts/scan_chains.py $(call scan_netlist,itc_top) --partition itc_group $(call scan_netlist,itc_group) \
	  --plusargs $(SCAN_DIR)/top_chains.f
	$(call scan_run,top,scan_shift_tb,top_chains.f,$(call scan_netlist,itc_group) $(call scan_netlist,itc_top))

# One flipped bit of the expected pattern, and a netlist with a broken chain, must each fail.
scan-shift-test:
	$(call scan_netlist_rule,itc_group)
	python3 scripts/scan_chains.py $(call scan_netlist,itc_group) --plusargs $(SCAN_DIR)/group_chains.f
	@if $(call scan_run,flipped,scan_shift_group_tb,group_chains.f,$(call scan_netlist,itc_group),+flip_chain=3 +flip_bit=500); then \
	  echo "scan shift passed a flipped bit"; exit 1; fi
	@grep -q "^SCAN chain  3 length .* FAIL: 1 mismatches" $(SCAN_DIR)/flipped.log
	@echo "scan shift rejects the flipped bit"
	@if python3 scripts/scan_chains.py tests/cases/scan_chain_broken.v; then \
	  echo "chain count passed a broken chain"; exit 1; else echo "chain count rejects the broken chain"; fi

# FOUR-STATE RUN AFTER RESET
# The RTL with the kit's cell and SRAM models, whose contents start unknown.
FOUR_STATE_DIR = $(CHECKS_DIR)/four_state
FOUR_STATE_SRAMS = $(addprefix $(KIT_SRAM_MODELS)/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v)

# four_state_run NAME LEVEL EXTRA
define four_state_run
	(cd $(FOUR_STATE_DIR) && timeout $(CHECK_TIMEOUT) $(POPPY) sim -nospecify -DFUNCTIONAL $(CELL_MODELS) $(FOUR_STATE_SRAMS) \
	  $(call ABSOLUTE,$(call level_rtl,$(2)) tests/four_state_$(patsubst itc_%,%,$(2))_tb.sv) \
	  --top four_state_$(patsubst itc_%,%,$(2))_tb $(3) > $(1).log 2>&1; \
	  status=$$?; grep -E "^FOUR_STATE" $(1).log; test $$status -eq 0 && grep -q "^FOUR_STATE PASS" $(1).log)
endef

four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	$(call four_state_run,top,itc_top)
	$(call four_state_run,group,itc_group)

# A reset applied only after the check has started must fail at both levels, on unknown outputs.
define four_state_reject
	@if $(call four_state_run,late_reset_$(1),$(1),+reset_start_ns=2000); then \
	  echo "four-state run of $(1) passed a late reset"; exit 1; fi
	@grep -q "^FOUR_STATE X on" $(FOUR_STATE_DIR)/late_reset_$(1).log
	@echo "four-state run of $(1) rejects the late reset"
endef

four-state-test:
	@mkdir -p $(FOUR_STATE_DIR)
	$(call four_state_reject,itc_top)
	$(call four_state_reject,itc_group)

# FLAT TIMING
# Netlists and parasitics from sign-off's out folder of each level at GRADE, timed against the
# grade's constraints. FLAT_PARASITICS=estimated takes both from the databases of FLAT_STAGE
# instead, which is never a pass. Before the clock tree the clock nets' estimates are far off,
# so the stage is clock or later.
FLAT_PARASITICS ?= extracted
FLAT_MODES ?= func mbist shift
FLAT_DIR = $(CHECKS_DIR)/flat_$(FLAT_PARASITICS)_$(GRADE)
SIGNOFF_OUT_itc_group ?= $(BUILD)/signoff/$(call grade_config,itc_group,$(GRADE))
SIGNOFF_OUT_itc_top ?= $(BUILD)/signoff/$(call grade_config,itc_top,$(GRADE))
FLAT_STAGE ?= finish
flat_source = $(if $(filter estimated,$(FLAT_PARASITICS)),$(FLAT_DIR)/$(1),$(SIGNOFF_OUT_$(1)))
flat_netlist = $(if $(filter estimated,$(FLAT_PARASITICS)),$(FLAT_DIR)/$(1)/netlist.v,$(SIGNOFF_OUT_$(1))/layout/final.v)

flat-timing:
	@mkdir -p $(FLAT_DIR)/logs
ifeq ($(FLAT_PARASITICS),estimated)
	$(call require,$(BUILD)/itc_group/$(FLAT_STAGE).odb $(BUILD)/itc_top/$(FLAT_STAGE).odb)
	@for level in itc_group itc_top; do \
	  mkdir -p $(FLAT_DIR)/$$level; \
	  CHECK_ODB=$(BUILD)/$$level/$(FLAT_STAGE).odb CHECK_NETLIST=$(FLAT_DIR)/$$level/netlist.v CHECK_SPEF_DIR=$(FLAT_DIR)/$$level/parasitics \
	    CHECK_BLOCK_VIEWS=$(BUILD)/itc_group timeout $(CHECK_TIMEOUT) $(LAYPNR) -exit scripts/write_netlist.tcl > $(FLAT_DIR)/logs/$${level}_estimate.log 2>&1 \
	    || { tail -20 $(FLAT_DIR)/logs/$${level}_estimate.log; exit 1; }; \
	done
endif
	@status=0; for mode in $(FLAT_MODES); do \
	  FLAT_CONFIG=$(call grade_config,itc_top,$(GRADE)) FLAT_MODE=$$mode FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_REPORT_DIR=$(FLAT_DIR)/$$mode \
	    FLAT_TOP_NETLIST=$(call flat_netlist,itc_top) FLAT_GROUP_NETLIST=$(call flat_netlist,itc_group) \
	    FLAT_TOP_SPEF_DIR=$(call flat_source,itc_top)/parasitics FLAT_GROUP_SPEF_DIR=$(call flat_source,itc_group)/parasitics \
	    timeout $(CHECK_TIMEOUT) $(LAYPNR) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/logs/$$mode.log 2>&1; \
	  result=$$?; grep -E "^FLAT" $(FLAT_DIR)/logs/$$mode.log || tail -20 $(FLAT_DIR)/logs/$$mode.log; \
	  if [ $$result -ne 0 ] && [ $$status -ne 1 ]; then status=$$result; fi; \
	  grep -q "^FLAT \(PASS\|FAIL\|ESTIMATED\)" $(FLAT_DIR)/logs/$$mode.log || status=1; \
	done; exit $$status

# A sign-off out folder without parasitics must fail.
flat-timing-test:
	@mkdir -p $(CHECKS_DIR)/flat_test/parasitics
	@if FLAT_MODE=func FLAT_PARASITICS=extracted FLAT_REPORT_DIR=$(CHECKS_DIR)/flat_test/func \
	  FLAT_TOP_NETLIST=$(BUILD)/itc_top/finish.v FLAT_GROUP_NETLIST=$(BUILD)/itc_group/finish.v \
	  FLAT_TOP_SPEF_DIR=$(CHECKS_DIR)/flat_test/parasitics FLAT_GROUP_SPEF_DIR=$(CHECKS_DIR)/flat_test/parasitics \
	  timeout $(CHECK_TIMEOUT) $(LAYPNR) -exit scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_test/func.log 2>&1; then \
	  echo "flat timing passed without parasitics"; exit 1; fi
	@grep "^FLAT FAIL" $(CHECKS_DIR)/flat_test/func.log; echo "flat timing rejects the missing parasitics"

# PORT DELAYS
# The top's delay between each north, south and scan port and the group pin behind it, on
# sign-off's routed netlist and extraction at the slow corner, against the top's share in the
# hand-off table (the group's budgets less the specification's, in constraints/itc_port_budgets.tcl)
# at GRADE's period. port-hold adds the hold slack of each port path at the fast corner, with
# and without its delay cells, for the record.
PORT_DIR ?= $(CHECKS_DIR)/port_delays_$(GRADE)
PORT_SOURCE ?= $(SIGNOFF_OUT_itc_top)
port_run = PORT_NETLIST=$(PORT_SOURCE)/layout/final.v PORT_SPEF_DIR=$(PORT_SOURCE)/parasitics PORT_GROUP_VIEWS=$(BUILD)/itc_group \
  PORT_PERIOD=$(GRADE_PERIOD_$(GRADE)) timeout $(CHECK_TIMEOUT) $(LAYPNR) -exit scripts/port_delays.tcl

port-delays:
	$(call require,$(PORT_SOURCE)/layout/final.v $(PORT_SOURCE)/parasitics/slow_1p08V_125C.spef)
	@mkdir -p $(PORT_DIR)
	@PORT_REPORT=$(PORT_DIR)/slow.rpt $(port_run) > $(PORT_DIR)/slow.log 2>&1; \
	  status=$$?; grep -E "^PORTS" $(PORT_DIR)/slow.log || tail -20 $(PORT_DIR)/slow.log; \
	  test $$status -eq 0 && grep -q "^PORTS PASS" $(PORT_DIR)/slow.log

port-hold:
	$(call require,$(PORT_SOURCE)/layout/final.v $(PORT_SOURCE)/parasitics/fast_1p32V_m40C.spef)
	@mkdir -p $(PORT_DIR)
	@for mode in func shift; do \
	  PORT_CORNER=fast PORT_HOLD_SDC=constraints/$(call grade_config,itc_top,$(GRADE))_$$mode.sdc PORT_REPORT=$(PORT_DIR)/hold_$$mode.rpt $(port_run) \
	    > $(PORT_DIR)/hold_$$mode.log 2>&1; status=$$?; grep -E "^PORTS" $(PORT_DIR)/hold_$$mode.log || tail -20 $(PORT_DIR)/hold_$$mode.log; \
	  test $$status -eq 0 && grep -q "^PORTS HOLD" $(PORT_DIR)/hold_$$mode.log || exit 1; \
	done

# A table that gives the top 1% of the cycle on the det_sample outputs must fail.
port-delays-test:
	$(call require,$(PORT_SOURCE)/layout/final.v $(PORT_SOURCE)/parasitics/slow_1p08V_125C.spef)
	@mkdir -p $(PORT_DIR)
	sed -e 's/^\(  detector_out *0.65\) [0-9.]*$$/\1 0.66/' constraints/itc_port_budgets.tcl > $(PORT_DIR)/tight_budgets.tcl
	@grep -q "detector_out *0.65 0.66$$" $(PORT_DIR)/tight_budgets.tcl || { echo "port-delays-test: the tight table was not written"; exit 1; }
	@if PORT_BUDGETS=$(PORT_DIR)/tight_budgets.tcl PORT_REPORT=$(PORT_DIR)/tight.rpt $(port_run) > $(PORT_DIR)/tight.log 2>&1; then \
	  grep -E "^PORTS" $(PORT_DIR)/tight.log; echo "port delays passed a share of 1% of $(GRADE_PERIOD_$(GRADE)) ns on det_sample"; exit 1; fi
	@grep -E "^PORTS det_sample +func/mbist share +0\.0[56][0-9] ns .*OVER" $(PORT_DIR)/tight.log \
	  && grep -q "^PORTS FAIL a port group is over its share" $(PORT_DIR)/tight.log \
	  || { tail -20 $(PORT_DIR)/tight.log; echo "port delays failed the tight table for another reason"; exit 1; }
	@echo "port delays reject the share of 1% of $(GRADE_PERIOD_$(GRADE)) ns"

# STRICT ANTENNA RUN
# The kit's antenna deck takes any diffusion on a net as protection, also a driver that only a
# higher metal joins, so it passes most of the nets that cross a group's edge. A copy of the deck
# in which only a diode protects is written here at run time and run on the merged top GDS. A
# ratio up to 10% over the limit (220 against 200) may stand. The whole top takes over half an hour.
ANTENNA_GDS ?= $(BUILD)/itc_top/itc_top.gds
ANTENNA_TOP ?= itc_top
ANTENNA_DIR ?= $(CHECKS_DIR)/antenna_strict
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 7200
KIT_DRC_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

antenna-strict:
	$(call require,$(ANTENNA_GDS) $(KIT_DRC_DECKS)/antenna.drc)
	@mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DECKS)'|" $(KIT_DRC_DECKS)/antenna.drc > $(ANTENNA_DIR)/antenna_strict.drc
# A change of the kit's deck would leave the copy as loose as the original, without a word.
	@grep -q "put('has_diode', 0)" $(ANTENNA_DIR)/antenna_strict.drc && grep -q '"d" => diode, var =>' $(ANTENNA_DIR)/antenna_strict.drc \
	  && grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $(ANTENNA_DIR)/antenna_strict.drc \
	  || { echo "antenna-strict: the kit's antenna deck no longer takes the edits that make it strict"; exit 1; }
	timeout $(ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA_DIR)/antenna_strict.drc -rd input=$(abspath $(ANTENNA_GDS)) \
	  -rd topcell=$(ANTENNA_TOP) -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) \
	  > $(ANTENNA_DIR)/antenna.log 2>&1 || { tail -20 $(ANTENNA_DIR)/antenna.log; exit 1; }
	@grep -q "Executing rule Ant.i" $(ANTENNA_DIR)/antenna.log || { echo "antenna-strict: the run ended early"; exit 1; }
	@python3 scripts/antenna_summary.py $(ANTENNA_DIR)/antenna.lyrdb > $(ANTENNA_DIR)/summary.txt; \
	  status=$$?; cat $(ANTENNA_DIR)/summary.txt; exit $$status

# Three inverters with long input wires: the run must let a ratio of about 210 stand and fail one
# of about 305.
antenna-strict-test:
	@mkdir -p $(CHECKS_DIR)/antenna_test
	python3 tests/antenna_wires.py $(CHECKS_DIR)/antenna_test/antenna_wires.gds
	@if $(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(CHECKS_DIR)/antenna_test/antenna_wires.gds ANTENNA_TOP=antenna_wires \
	  ANTENNA_DIR=$(CHECKS_DIR)/antenna_test > $(CHECKS_DIR)/antenna_test/make.log 2>&1; then \
	  cat $(CHECKS_DIR)/antenna_test/make.log; echo "antenna-strict passed a ratio of 305"; exit 1; fi
	@grep -q "^Ant.b metal .* 4 .* 2 .* 2 .*307" $(CHECKS_DIR)/antenna_test/summary.txt \
	  || { cat $(CHECKS_DIR)/antenna_test/make.log; echo "antenna-strict failed the test wires for another reason"; exit 1; }
	@cat $(CHECKS_DIR)/antenna_test/summary.txt; echo "antenna-strict lets the ratio of 210 stand and rejects the one of 305"

.PHONY: scan-shift scan-shift-group scan-shift-test four-state four-state-test flat-timing flat-timing-test antenna-strict antenna-strict-test \
  port-delays port-hold port-delays-test
