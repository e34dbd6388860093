# Synthesis by gatesyn and layout by laypnr, per level and stage. Included by the Makefile.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
SIGNOFF ?= signoff

BUILD ?= build
THREADS ?= 8
PNR_SEED ?= 1
export BUILD THREADS PNR_SEED GATESYN EQCHECK

# A level's own thread count (THREADS_LEVEL) gives way to THREADS from the command line.
level_threads = $(if $(filter command line,$(origin THREADS)),$(THREADS),$(or $(THREADS_$(1)),$(THREADS)))

RTL_FILES = rtl/itc_pkg.sv $(filter-out rtl/itc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# A level's RTL is the file list of its design description, else every RTL file.
level_rtl = $(or $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))" 2>/dev/null),$(RTL_FILES))
FLOW_LIB = $(sort $(wildcard flow/lib/*.tcl))
# Each level's constraints, with the port budgets that both levels read
level_sdc = $(wildcard constraints/$(1)_*.sdc) constraints/itc_port_budgets.tcl
LAYOUT_STAGES = floorplan pdn place clock route finish
VIEW_STAGE ?= finish
# A level's own view stage (VIEW_STAGE_LEVEL) gives way to VIEW_STAGE from the command line.
view_stage = $(if $(filter command line,$(origin VIEW_STAGE)),$(VIEW_STAGE),$(or $(VIEW_STAGE_$(1)),$(VIEW_STAGE)))
# The view runs take VIEW_THREADS where it is given, else the level's thread count. They
# are not hashed, so this leaves the layout stages alone.
view_threads = $(or $(VIEW_THREADS),$(call level_threads,$(1)))
# With PIN_ORDER_CHECK=1 the floorplan check also holds the pins to the tables in doc/.
PIN_ORDER_CHECK ?= 1

# A stage is redone when the hash of its inputs changes, not their dates. The hash file is
# rewritten only then, so that make sees a new date exactly when the content moved.
define write_hash
	@mkdir -p $(dir $@)
	@{ echo "threads=$(or $(HASH_THREADS),$(THREADS)) seed=$(PNR_SEED) $(HASH_EXTRA)"; \
	   sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# level_rules LEVEL: synthesis and the layout stages of one level
define level_rules
$(BUILD)/$(1)/%.hash: private HASH_THREADS = $(call level_threads,$(1))

$(BUILD)/$(1)/synth.hash: tools/synth.tcl $(call level_rtl,$(1)) $(call level_sdc,$(1)) $(SYNTH_INPUTS_$(1)) FORCE
	$$(write_hash)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	THREADS=$(call level_threads,$(1)) SYNTH_EXTRA_LEF="$(SYNTH_LEF_$(1))" SYNTH_EXTRA_LIBERTY="$(SYNTH_LIBERTY_$(1))" SYNTH_BLACKBOX="$(SYNTH_BLACKBOX_$(1))" \
	$(GATESYN) tools/synth.tcl $(1) $$@.tmp constraints/$(1)_170_func.sdc $(BUILD)/$(1)/reports $(call level_rtl,$(1)) \
	  > $(BUILD)/$(1)/logs/synth.log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@mv -f $$@.tmp $$@
	@grep -E "cells|area|slack" $(BUILD)/$(1)/reports/synth_results.txt || true
	@awk '$$$$1 ~ /^sg13g2_/ { total++; if ($$$$1 !~ /^sg13g2_(buf|dlygate|tie)/) logic++ } \
	  END { printf "cells %d, logic cells without buffers and ties %d\n", total, logic }' $$@ \
	  | tee $(BUILD)/$(1)/reports/synth_count.txt

$(BUILD)/$(1)/floorplan.hash: flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(FLOW_LIB) $(call level_sdc,$(1)) $(BUILD)/$(1)/synth.v $(LAYOUT_INPUTS_$(1)) FORCE
	$$(write_hash)
$(BUILD)/$(1)/pdn.hash: flow/$(1)/setup.tcl flow/$(1)/pdn.tcl $(FLOW_LIB) $(BUILD)/$(1)/floorplan.odb FORCE
	$$(write_hash)
$(BUILD)/$(1)/place.hash: flow/$(1)/setup.tcl flow/$(1)/place.tcl $(FLOW_LIB) $(call level_sdc,$(1)) $(BUILD)/$(1)/pdn.odb FORCE
	$$(write_hash)
$(BUILD)/$(1)/clock.hash: flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(FLOW_LIB) $(call level_sdc,$(1)) $(BUILD)/$(1)/place.odb FORCE
	$$(write_hash)
$(BUILD)/$(1)/route.hash: flow/$(1)/setup.tcl flow/$(1)/route.tcl $(FLOW_LIB) $(call level_sdc,$(1)) $(BUILD)/$(1)/clock.odb FORCE
	$$(write_hash)
$(BUILD)/$(1)/finish.hash: flow/$(1)/setup.tcl flow/$(1)/finish.tcl $(FLOW_LIB) $(call level_sdc,$(1)) $(BUILD)/$(1)/route.odb FORCE
	$$(write_hash)
$(BUILD)/$(1)/eco.hash: flow/$(1)/setup.tcl flow/$(1)/eco.tcl $(FLOW_LIB) $(call level_sdc,$(1)) $(BUILD)/$(1)/finish.odb $(ECO_INPUTS_$(1)) FORCE
	$$(write_hash)

# A level with flow/LEVEL/resize.tcl ends on a sizing round on sign-off's extraction of its ECO round.
$(BUILD)/$(1)/resize.hash: flow/$(1)/setup.tcl flow/$(1)/resize.tcl $(FLOW_LIB) $(call level_sdc,$(1)) $(BUILD)/$(1)/eco.odb $(RESIZE_INPUTS_$(1)) FORCE
	$$(write_hash)

$(foreach stage,$(LAYOUT_STAGES) eco resize,$(BUILD)/$(1)/$(stage).odb): $(BUILD)/$(1)/%.odb: $(BUILD)/$(1)/%.hash
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	THREADS=$(call level_threads,$(1)) LEVEL=$(1) STAGE=$$* $(LAYPNR) -exit flow/$(1)/$$*.tcl > $(BUILD)/$(1)/logs/$$*.log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/$$*.log; exit 1; }
	@test -s $$@

# Abstract and timing views, one laypnr run a corner, from the level's view stage
$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/$(call view_stage,$(1)).odb flow/$(1)/views.tcl scripts/view_constraints.tcl $(VIEW_INPUTS_$(1))
	@mkdir -p $(BUILD)/$(1)/logs
	THREADS=$(call view_threads,$(1)) LEVEL=$(1) CORNER=$$* VIEW_STAGE=$(call view_stage,$(1)) $(LAYPNR) -exit flow/$(1)/views.tcl \
	  > $(BUILD)/$(1)/logs/views_$$*.log 2>&1 || { tail -40 $(BUILD)/$(1)/logs/views_$$*.log; exit 1; }

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1)_slow.lib
$(BUILD)/$(1)/$(1)_%.latency: $(BUILD)/$(1)/$(1)_%.lib ;

views-$(1): $(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/$(1)_typ.lib $(BUILD)/$(1)/$(1)_fast.lib

synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/pdn.odb
place-$(1): $(BUILD)/$(1)/place.odb
cts-$(1): $(BUILD)/$(1)/clock.odb
route-$(1): $(BUILD)/$(1)/route.odb
final-$(1): $(BUILD)/$(1)/finish.odb
eco-$(1): $(BUILD)/$(1)/eco.odb
resize-$(1): $(BUILD)/$(1)/resize.odb

check-floorplan-$(1): $(BUILD)/$(1)/place.odb
	LEVEL=$(1) $(if $(filter 1,$(PIN_ORDER_CHECK)),PIN_ORDER_TABLE=doc/pin_order_$(1).rst) $(LAYPNR) -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/$(1)/logs/check_floorplan.log 2>&1; \
	  status=$$$$?; cat $(BUILD)/$(1)/logs/check_floorplan.log | grep -E "^(PASS|FAIL|check)"; exit $$$$status

# Our own check of the routed layout: constraints, macros, supplies, routes, router DRC and slack
check-route-$(1): $(BUILD)/$(1)/route.odb
	THREADS=$(call level_threads,$(1)) LEVEL=$(1) $(LAYPNR) -exit scripts/check_route.tcl > $(BUILD)/$(1)/logs/check_route.log 2>&1; \
	  status=$$$$?; grep -E "^(PASS|FAIL|check_route|  )|rror" $(BUILD)/$(1)/logs/check_route.log; exit $$$$status

early-$(1): $(BUILD)/$(1)/place.odb
	$(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_ARGS_$(1)) --early $(BUILD)/$(1)/place.def --out $(BUILD)/signoff_early_$(1)

# The last routed netlist (of finish, or of NETLIST_STAGE_LEVEL) against the RTL
equiv-$(1): $(BUILD)/$(1)/$(or $(NETLIST_STAGE_$(1)),finish).odb
	EQUIV_BLACKBOX="$(SYNTH_BLACKBOX_$(1))" tools/equiv.sh $(1) $(BUILD)/$(1)/$(or $(NETLIST_STAGE_$(1)),finish).v \
	  $(BUILD)/$(1)/equiv $(call level_rtl,$(1))

.PHONY: views-$(1) synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) eco-$(1) resize-$(1) check-floorplan-$(1) \
  check-route-$(1) early-$(1) equiv-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Our own floorplan check on a deliberately bad layout must fail. Its pin order check must pass
# a layout on the table made from it, and fail one pin moved out of order and a missing table.
# Each spare rule must fail on a layout with a bad module of each kind. With a list of used spares,
# the spare use rule must fail on each cell that the list leaves out or names wrongly, and a
# missing list must fail.
# These runs write their reports under $(BUILD)/tests, away from the levels' own.
PIN_ORDER_TEST = BUILD=$(BUILD)/tests LEVEL=itc_group $(LAYPNR) -exit scripts/check_floorplan.tcl
SPARE_USE_TEST = BUILD=$(BUILD)/tests LEVEL=itc_group CHECK_DEF=tests/cases/check_floorplan_spares_used.def \
  $(LAYPNR) -exit scripts/check_floorplan.tcl
check-floorplan-test:
	@mkdir -p $(BUILD)/tests
	@if BUILD=$(BUILD)/tests LEVEL=itc_group CHECK_DEF=tests/cases/check_floorplan_bad.def $(LAYPNR) -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/tests/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad layout"; exit 1; \
	else grep -E "^FAIL" $(BUILD)/tests/check_floorplan_bad.log; echo "check_floorplan rejects the bad case"; fi
	@grep -q "^FAIL routing layers  *1 signal wire shapes above" $(BUILD)/tests/check_floorplan_bad.log \
	  || { echo "check_floorplan missed the wire on TopMetal1"; exit 1; }
	@python3 scripts/pin_order.py tests/cases/pin_order.def $(BUILD)/tests/pin_order.rst
	@CHECK_DEF=tests/cases/pin_order.def PIN_ORDER_TABLE=$(BUILD)/tests/pin_order.rst $(PIN_ORDER_TEST) \
	  > $(BUILD)/tests/pin_order_good.log 2>&1; \
	  grep -q "^PASS pin order  " $(BUILD)/tests/pin_order_good.log && grep -q "^PASS pin order table" $(BUILD)/tests/pin_order_good.log \
	  || { grep "pin order" $(BUILD)/tests/pin_order_good.log; echo "check_floorplan failed the pin order that its table was made from"; exit 1; }
	@if CHECK_DEF=tests/cases/check_floorplan_pin_order.def PIN_ORDER_TABLE=$(BUILD)/tests/pin_order.rst $(PIN_ORDER_TEST) \
	  > $(BUILD)/tests/check_floorplan_pin_order.log 2>&1; then \
	  echo "check_floorplan passed a pin out of order"; exit 1; \
	elif grep -q '^FAIL pin order  .*det_sample\[2\] south 2 ' $(BUILD)/tests/check_floorplan_pin_order.log; then \
	  grep "^FAIL pin order" $(BUILD)/tests/check_floorplan_pin_order.log; echo "check_floorplan rejects the pin out of order"; \
	else grep "pin order" $(BUILD)/tests/check_floorplan_pin_order.log; echo "check_floorplan missed the pin out of order"; exit 1; fi
	@if CHECK_DEF=tests/cases/pin_order.def PIN_ORDER_TABLE=$(BUILD)/tests/no_such_table.rst $(PIN_ORDER_TEST) \
	  > $(BUILD)/tests/pin_order_missing.log 2>&1; then \
	  echo "check_floorplan passed without its pin order table"; exit 1; \
	elif grep -q "^FAIL pin order .*no table" $(BUILD)/tests/pin_order_missing.log; then \
	  grep "^FAIL pin order" $(BUILD)/tests/pin_order_missing.log; echo "check_floorplan rejects the missing table"; \
	else grep "pin order" $(BUILD)/tests/pin_order_missing.log; echo "check_floorplan missed the missing table"; exit 1; fi
	@BUILD=$(BUILD)/tests LEVEL=itc_group CHECK_DEF=tests/cases/check_floorplan_spares.def $(LAYPNR) -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/tests/check_floorplan_spares.log 2>&1; \
	  for rule in "spare modules" "spare distance" "spare areas" "spare inputs" "tie fanout" "spare flops off chains"; do \
	    grep -q "^FAIL $$rule  " $(BUILD)/tests/check_floorplan_spares.log || { echo "check_floorplan missed the bad case of $$rule"; exit 1; }; \
	  done; grep -E "^FAIL (spare|tie)" $(BUILD)/tests/check_floorplan_spares.log; echo "check_floorplan rejects each bad spare case"
	@if SPARES_USED=tests/cases/check_floorplan_spares_used.txt $(SPARE_USE_TEST) > $(BUILD)/tests/check_floorplan_spares_used.log 2>&1; then \
	  echo "check_floorplan passed a bad list of used spares"; exit 1; fi
	@for entry in "spare_00_inv0 not listed" "spare_01_buf0 not listed" "spare_01_nor0 listed but unused" "spare_01_flop0 on a chain" \
	  "u_load0 not a spare"; do \
	  grep -q "^FAIL spare use  .*$$entry" $(BUILD)/tests/check_floorplan_spares_used.log \
	    || { grep "spare use" $(BUILD)/tests/check_floorplan_spares_used.log; echo "check_floorplan missed \"$$entry\""; exit 1; }; \
	done
	@grep -q "^FAIL spare inputs  *1 of .* spare_00_inv0/A$$" $(BUILD)/tests/check_floorplan_spares_used.log \
	  && grep -q "^PASS tie fanout  " $(BUILD)/tests/check_floorplan_spares_used.log \
	  || { grep -E "^(PASS|FAIL) (spare inputs|tie)" $(BUILD)/tests/check_floorplan_spares_used.log; \
	       echo "check_floorplan held the listed spares' inputs or the tie-high's six added pins against them"; exit 1; }
	@grep "^FAIL spare use" $(BUILD)/tests/check_floorplan_spares_used.log; echo "check_floorplan rejects each bad used spare"
	@if SPARES_USED=$(BUILD)/tests/no_such_list.txt $(SPARE_USE_TEST) > $(BUILD)/tests/check_floorplan_spares_unlisted.log 2>&1; then \
	  echo "check_floorplan passed without its list of used spares"; exit 1; \
	elif grep -q "^FAIL spare use .*no list" $(BUILD)/tests/check_floorplan_spares_unlisted.log; then \
	  echo "check_floorplan rejects a missing list of used spares"; \
	else grep "spare use" $(BUILD)/tests/check_floorplan_spares_unlisted.log; echo "check_floorplan missed the missing list"; exit 1; fi

# The top's outline and channel targets on a deliberately bad top must fail; it reads the group's abstract.
check-floorplan-test-top: $(BUILD)/itc_group/itc_group.lef
	@mkdir -p $(BUILD)/tests
	@if LEVEL=itc_top CHECK_DEF=tests/cases/check_floorplan_bad_top.def $(LAYPNR) -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/tests/check_floorplan_bad_top.log 2>&1; then \
	  echo "check_floorplan passed a bad top"; exit 1; \
	elif grep -q "^FAIL outline aspect" $(BUILD)/tests/check_floorplan_bad_top.log \
	  && grep -q "^FAIL group channels" $(BUILD)/tests/check_floorplan_bad_top.log; then \
	  grep -E "^FAIL (outline|group)" $(BUILD)/tests/check_floorplan_bad_top.log; echo "check_floorplan rejects the bad top"; \
	else echo "check_floorplan failed the bad top for another reason"; exit 1; fi

# Our own routing check on reports with an unmatched constraint, a router violation and negative
# slack must fail on each of the three. It reads no pending list, whose rows would excuse them.
check-route-test: $(BUILD)/itc_group/route.odb
	@mkdir -p $(BUILD)/tests
	@if THREADS=$(call level_threads,itc_group) LEVEL=itc_group CHECK_REPORTS=tests/cases/check_route_bad CHECK_PENDING=/dev/null \
	  CHECK_LOG=tests/cases/check_route_bad/route.log $(LAYPNR) -exit scripts/check_route.tcl \
	  > $(BUILD)/tests/check_route_bad.log 2>&1; then \
	  echo "check_route passed a bad layout"; exit 1; fi
	@for check in constraints router_drc slack; do \
	  grep -q "^FAIL $$check " $(BUILD)/tests/check_route_bad.log || { echo "check_route missed $$check"; exit 1; }; \
	done
	@grep -E "^FAIL" $(BUILD)/tests/check_route_bad.log; echo "check_route rejects the bad case"

# A whole sign-off run of one configuration, into the out folder that our own checks read. With
# RECORD=1 the run writes its figures into runs/signoff.csv, and with RELEASE=1 (never with RECORD=1) it applies the
# release bars.
signoff-%:
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_ARGS_$*) $(if $(filter 1,$(RECORD)),--record) $(if $(filter 1,$(RELEASE)),--release) \
	  --out $(BUILD)/signoff/$*

# A stage that fails leaves no database behind, so that the next run does not take it as made.
.DELETE_ON_ERROR:

FORCE:
.PHONY: FORCE check-floorplan-test check-floorplan-test-top check-route-test
