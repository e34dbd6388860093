LEVELS = itc_group itc_top
# The hand-off views are those of both levels.
VIEW_LEVELS = itc_group itc_top
HANDOFF_LEVELS = itc_group itc_top

# The top reads the group as a hardened block, through its abstract and timing views.
GROUP_VIEWS = $(BUILD)/itc_group/itc_group
SYNTH_INPUTS_itc_top = $(GROUP_VIEWS).lef $(GROUP_VIEWS)_slow.lib
SYNTH_LEF_itc_top = $(GROUP_VIEWS).lef
SYNTH_LIBERTY_itc_top = $(GROUP_VIEWS)_slow.lib
SYNTH_BLACKBOX_itc_top = itc_group
LAYOUT_INPUTS_itc_top = $(GROUP_VIEWS).lef $(GROUP_VIEWS)_slow.lib $(GROUP_VIEWS)_fast.lib $(GROUP_VIEWS)_slow.latency $(GROUP_VIEWS)_fast.latency
SIGNOFF_ARGS_itc_top = -D build_dir=$(BUILD)
SIGNOFF_ARGS_itc_group = -D build_dir=$(BUILD)

# SPEED GRADES
# Each level has one layout, signed off at the specification's 155 MHz by signoff/LEVEL.toml
# and at 170 MHz by signoff/LEVEL_170.toml. GRADE picks the grade of our own timing checks.
GRADES = 155 170
GRADE ?= 155
GRADE_PERIOD_155 = 6.45
GRADE_PERIOD_170 = 5.88
grade_config = $(1)$(if $(filter-out 155,$(2)),_$(2))
SIGNOFF_CONFIGS = $(foreach grade,$(GRADES),$(foreach level,$(LEVELS),$(call grade_config,$(level),$(grade))))
SIGNOFF_ARGS_itc_top_170 = $(SIGNOFF_ARGS_itc_top)
SIGNOFF_ARGS_itc_group_170 = $(SIGNOFF_ARGS_itc_group)

# Each level runs at a pinned thread count, at which its stages repeat exactly.
THREADS_itc_group = 4
THREADS_itc_top = 4
# The top ends on a repair round on sign-off's own extraction of the finished layout.
TOP_PARASITICS = $(BUILD)/signoff_parasitics_itc_top/parasitics
ECO_INPUTS_itc_top = $(TOP_PARASITICS)/slow_1p08V_125C.spef $(TOP_PARASITICS)/fast_1p32V_m40C.spef
# A sizing round on sign-off's extraction of the ECO round follows it.
TOP_ECO_PARASITICS = $(BUILD)/signoff_parasitics_itc_top_eco/parasitics
RESIZE_INPUTS_itc_top = $(TOP_ECO_PARASITICS)/slow_1p08V_125C.spef $(TOP_ECO_PARASITICS)/fast_1p32V_m40C.spef
NETLIST_STAGE_itc_top = resize
# The group ends on a repair round on sign-off's own extraction of its finished layout, as the
# top does, and its timing views are written on sign-off's extraction of that round: the
# router's extraction made them up to 0.29 ns optimistic on the outputs.
GROUP_FINISH_PARASITICS = $(BUILD)/signoff_parasitics_itc_group_finish/parasitics
ECO_INPUTS_itc_group = $(GROUP_FINISH_PARASITICS)/slow_1p08V_125C.spef $(GROUP_FINISH_PARASITICS)/fast_1p32V_m40C.spef
NETLIST_STAGE_itc_group = eco
VIEW_STAGE_itc_group = $(NETLIST_STAGE_itc_group)
GROUP_PARASITICS = $(BUILD)/signoff_parasitics_itc_group/parasitics
VIEW_INPUTS_itc_group = $(addprefix $(GROUP_PARASITICS)/,slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef)
# The top's own views come from the ECO round, on sign-off's extraction of it, and read the
# group's views of the same corner.
VIEW_STAGE_itc_top = $(NETLIST_STAGE_itc_top)
VIEW_INPUTS_itc_top = $(GROUP_VIEWS).lef $(GROUP_VIEWS)_%.lib \
  $(addprefix $(BUILD)/views/extraction/itc_top/parasitics/,slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef)
VIEW_SIGNOFF_ARGS_itc_top = $(SIGNOFF_ARGS_itc_top) -D layout=$(NETLIST_STAGE_itc_top)
VIEW_SIGNOFF_ARGS_itc_group = $(SIGNOFF_ARGS_itc_group) -D layout=$(NETLIST_STAGE_itc_group)

all: eco-itc_group resize-itc_top

include tools/flow.mk
include tools/checks.mk
include tools/views.mk
include tools/bench.mk
include tools/reset_cases.mk

PYTHON_EXE ?= python3

# SIGN-OFF EXTRACTION
# Sign-off times every corner, the typical one too, through the group's views.
$(ECO_INPUTS_itc_top) &: $(BUILD)/itc_top/finish.odb $(GROUP_VIEWS)_slow.lib $(GROUP_VIEWS)_typ.lib $(GROUP_VIEWS)_fast.lib
	$(SIGNOFF) run signoff/itc_top.toml $(SIGNOFF_ARGS_itc_top) -D layout=finish --only parasitics \
	  --out $(BUILD)/signoff_parasitics_itc_top > $(BUILD)/itc_top/logs/parasitics.log 2>&1 \
	  || { tail -20 $(BUILD)/itc_top/logs/parasitics.log; exit 1; }
	@for spef in $(ECO_INPUTS_itc_top); do test -s $$spef || { echo "missing $$spef"; exit 1; }; done

$(RESIZE_INPUTS_itc_top) &: $(BUILD)/itc_top/eco.odb $(GROUP_VIEWS)_slow.lib $(GROUP_VIEWS)_typ.lib $(GROUP_VIEWS)_fast.lib
	$(SIGNOFF) run signoff/itc_top.toml $(SIGNOFF_ARGS_itc_top) -D layout=eco --only parasitics \
	  --out $(BUILD)/signoff_parasitics_itc_top_eco > $(BUILD)/itc_top/logs/parasitics_eco.log 2>&1 \
	  || { tail -20 $(BUILD)/itc_top/logs/parasitics_eco.log; exit 1; }
	@for spef in $(RESIZE_INPUTS_itc_top); do test -s $$spef || { echo "missing $$spef"; exit 1; }; done

$(ECO_INPUTS_itc_group) &: $(BUILD)/itc_group/finish.odb
	$(SIGNOFF) run signoff/itc_group.toml $(SIGNOFF_ARGS_itc_group) -D layout=finish --only parasitics \
	  --out $(BUILD)/signoff_parasitics_itc_group_finish > $(BUILD)/itc_group/logs/parasitics_finish.log 2>&1 \
	  || { tail -20 $(BUILD)/itc_group/logs/parasitics_finish.log; exit 1; }
	@for spef in $(ECO_INPUTS_itc_group); do test -s $$spef || { echo "missing $$spef"; exit 1; }; done

$(VIEW_INPUTS_itc_group) &: $(BUILD)/itc_group/eco.odb
	$(SIGNOFF) run signoff/itc_group.toml $(SIGNOFF_ARGS_itc_group) -D layout=eco --only parasitics --out $(BUILD)/signoff_parasitics_itc_group \
	  > $(BUILD)/itc_group/logs/parasitics.log 2>&1 || { tail -20 $(BUILD)/itc_group/logs/parasitics.log; exit 1; }
	@for spef in $(VIEW_INPUTS_itc_group); do test -s $$spef || { echo "missing $$spef"; exit 1; }; done

# GDS
# The last DEF of each level with the kit's cell and memory layouts, and the top with the group's GDS
$(GROUP_VIEWS).gds: $(BUILD)/itc_group/eco.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $(BUILD)/itc_group/eco.def $@ > $(BUILD)/itc_group/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/itc_group/logs/gds.log; exit 1; }

$(BUILD)/itc_top/itc_top.gds: $(BUILD)/itc_top/resize.odb $(GROUP_VIEWS).gds $(GROUP_VIEWS).lef scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $(BUILD)/itc_top/resize.def $@ --block $(GROUP_VIEWS).lef $(GROUP_VIEWS).gds \
	  > $(BUILD)/itc_top/logs/gds.log 2>&1 || { tail -20 $(BUILD)/itc_top/logs/gds.log; exit 1; }

gds-itc_group: $(GROUP_VIEWS).gds
gds-itc_top: $(BUILD)/itc_top/itc_top.gds

# PIN ORDER
# Each level's pin order as tables in doc/, from its last routed DEF or from PIN_ORDER_STAGE's
pin_order_def = $(BUILD)/$(1)/$(or $(PIN_ORDER_STAGE),$(NETLIST_STAGE_$(1)),finish).def
pin-order-%:
	$(call require,$(call pin_order_def,$*))
	$(PYTHON_EXE) scripts/pin_order.py $(call pin_order_def,$*) doc/pin_order_$*.rst

pin-order: $(addprefix pin-order-,$(LEVELS))

# PICTURES
$(BUILD)/itc_group/reports/layout.png: $(BUILD)/itc_group/eco.odb
$(BUILD)/itc_top/reports/layout.png: $(BUILD)/itc_top/resize.odb
$(foreach level,$(LEVELS),$(BUILD)/$(level)/reports/layout.png): $(BUILD)/%/reports/layout.png: scripts/layout_image.tcl
	LEVEL=$* IMAGE_DEF=$(BUILD)/$*/$(or $(NETLIST_STAGE_$*),finish).def QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl \
	  > $(BUILD)/$*/logs/image.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/image.log; exit 1; }

image-%: $(BUILD)/%/reports/layout.png ;

# The README's pictures, scaled down from the layout pictures
doc/images/itc_top.png: $(BUILD)/itc_top/reports/layout.png
	convert $< -resize 900x -colors 256 $@
doc/images/itc_group.png: $(BUILD)/itc_group/reports/layout.png
	convert $< -resize 300x -colors 256 $@

# The placement picture of each level with its spare modules outlined in red
$(foreach level,$(LEVELS),$(BUILD)/$(level)/reports/spares.png): $(BUILD)/%/reports/spares.png: $(BUILD)/%/place.odb scripts/spare_image.tcl
	LEVEL=$* QT_QPA_PLATFORM=offscreen openroad -exit scripts/spare_image.tcl > $(BUILD)/$*/logs/spare_image.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/spare_image.log; exit 1; }
	convert $(BUILD)/$*/reports/spares_cells.png -fill none -stroke red -strokewidth 4 \
	  -draw "$$(cat $(BUILD)/$*/reports/spares_cells.mvg)" $@

doc/images/itc_group_spares.png: $(BUILD)/itc_group/reports/spares.png
	convert $< -resize 700x -colors 256 $@
doc/images/itc_top_spares.png: $(BUILD)/itc_top/reports/spares.png
	convert $< -resize 1200x -colors 256 $@

images: doc/images/itc_top.png doc/images/itc_group.png doc/images/itc_group_spares.png doc/images/itc_top_spares.png

# Short excerpts of the last sign-off run of each configuration, committed beside the run records
excerpts:
	@mkdir -p runs/excerpts
	@for config in $(SIGNOFF_CONFIGS); do \
	  python3 scripts/signoff_excerpt.py $(BUILD)/signoff/$$config runs/excerpts/$$config.txt || exit 1; \
	done

# CHECKS
check-floorplan: check-floorplan-itc_group check-floorplan-itc_top check-floorplan-test check-floorplan-test-top

# The top's flat utilization counts each group with the content that the group's own check measured.
check-floorplan-itc_top: check-floorplan-itc_group

# LEF ABSTRACT
# Release 1.5 of the group must drop into release 1.4's place, so its abstract keeps the footprint,
# pins and blockages, and its layout the macro placement, that the table records. A pin or macro
# may move only where the list of moves gives it with its reason.
LEF_TABLE = doc/abstract_itc_group.txt
LEF_MOVES = doc/abstract_moves_itc_group.txt
GROUP_DEF = $(BUILD)/itc_group/eco.def
LEF_TEST_DIR = $(CHECKS_DIR)/lef_compare
COMPARE_LEF = $(PYTHON_EXE) scripts/compare_lef.py

lef-compare:
	$(COMPARE_LEF) --table $(LEF_TABLE) --moves $(LEF_MOVES) --def $(GROUP_DEF) $(GROUP_VIEWS).lef

# The table of a release, from the group's abstract and routed DEF as built (LEF_RELEASE=1.4)
lef-table:
	@test -n "$(LEF_RELEASE)" || { echo "lef-table: give the release whose group is built, as LEF_RELEASE=NUMBER"; exit 1; }
	$(COMPARE_LEF) --write-table $(LEF_TABLE) --release $(LEF_RELEASE) --def $(GROUP_DEF) $(GROUP_VIEWS).lef

# lef_case NAME LEF DEF MOVES STATUS PATTERN: one comparison, which must exit with STATUS and print PATTERN
define lef_case
	@$(COMPARE_LEF) --table $(LEF_TABLE) --moves $(4) --def $(3) $(2) > $(LEF_TEST_DIR)/$(1).log 2>&1; \
	  status=$$?; cat $(LEF_TEST_DIR)/$(1).log; \
	  test $$status -eq $(5) && grep -q '$(6)' $(LEF_TEST_DIR)/$(1).log \
	  || { echo "lef-compare-test: $(1) exited with $$status, not $(5) with a line $(6)"; exit 1; }
endef

# det_sample[0] moved by 0.48 um and the history macro by 4.8 um must each fail with the list of
# moves empty, and pass with a list that gives the move. A listed move that is not in the layout
# must fail, and the group as built must pass.
lef-compare-test:
	@mkdir -p $(LEF_TEST_DIR)
	$(COMPARE_LEF) --move-pin 'det_sample[0]' 0.48 $(LEF_TEST_DIR)/moved.lef $(GROUP_VIEWS).lef
	$(COMPARE_LEF) --move-macro u_history.u_sram.u_macro 4.8 $(LEF_TEST_DIR)/moved.def --def $(GROUP_DEF) $(GROUP_VIEWS).lef
	@awk '$$1 == "pin" && $$2 == "det_sample[0]" { getline; printf "pin %s %s %s %.2f %s moved for the test\n", "det_sample[0]", $$2, $$3, $$2 + 0.48, $$3 }' \
	  $(LEF_TABLE) > $(LEF_TEST_DIR)/pin_moves.txt
	@awk '$$1 == "placed" && $$2 == "u_history.u_sram.u_macro" { printf "macro %s %s %s %.2f %s moved for the test\n", $$2, $$4, $$5, $$4 + 4.8, $$5 }' \
	  $(LEF_TABLE) > $(LEF_TEST_DIR)/macro_moves.txt
	@test -s $(LEF_TEST_DIR)/pin_moves.txt && test -s $(LEF_TEST_DIR)/macro_moves.txt \
	  || { echo "lef-compare-test: det_sample[0] or the history macro is not in $(LEF_TABLE)"; exit 1; }
	$(call lef_case,pin_unlisted,$(LEF_TEST_DIR)/moved.lef,$(GROUP_DEF),$(LEF_MOVES),1,^pin det_sample\[0\] .* moved by 0.48 0 )
	$(call lef_case,pin_listed,$(LEF_TEST_DIR)/moved.lef,$(GROUP_DEF),$(LEF_TEST_DIR)/pin_moves.txt,0,^listed pin det_sample\[0\] .* moved by 0.48 0 )
	$(call lef_case,macro_unlisted,$(GROUP_VIEWS).lef,$(LEF_TEST_DIR)/moved.def,$(LEF_MOVES),1,^macro u_history.u_sram.u_macro moved by 4.8 0 )
	$(call lef_case,macro_listed,$(GROUP_VIEWS).lef,$(LEF_TEST_DIR)/moved.def,$(LEF_TEST_DIR)/macro_moves.txt,0,^listed macro u_history.u_sram.u_macro moved by 4.8 0 )
	$(call lef_case,not_moved,$(GROUP_VIEWS).lef,$(GROUP_DEF),$(LEF_TEST_DIR)/pin_moves.txt,1,^listed move of pin det_sample\[0\] .* not found)
	$(call lef_case,built,$(GROUP_VIEWS).lef,$(GROUP_DEF),$(LEF_MOVES),0,^PASS lef: )
	@echo "lef-compare rejects a pin and a macro moved without a listed reason, passes them listed, and passes the group as built"

# PORT BUDGET TABLE
# The hand-off budgets at both grades, among the views
$(VIEWS_DIR)/port_budgets.txt: constraints/itc_port_budgets.tcl scripts/port_budget_table.tcl
	@mkdir -p $(VIEWS_DIR)
	tclsh scripts/port_budget_table.tcl constraints/itc_port_budgets.tcl $@ $(foreach grade,$(GRADES),$(GRADE_PERIOD_$(grade)))

views: $(VIEWS_DIR)/port_budgets.txt

# CI
# The bench and the mutants, and the 170 MHz grade's bench, run beside the layout. The group is
# laid out through its ECO round and its views, then the top. Each level is checked after placement
# (floorplan, early sign-off), after routing (our routing check) and after finish (equivalence
# with the RTL). The strict antenna run is tried on its own small layout. The core reset cases
# and the register port's unit testbench run on release 1.6's RTL and on the present one.
ci:
	$(MAKE) -j 4 ci-function ci-activity ci-grade ci-itc_group ci-itc_top ci-reset-cases

ci-function:
	$(SIGNOFF) run signoff/itc_top.toml $(SIGNOFF_ARGS_itc_top) --only lock,design,bench,coverage --out $(BUILD)/signoff_ci_top
	$(SIGNOFF) run signoff/itc_group.toml $(SIGNOFF_ARGS_itc_group) --only lock,design,bench,coverage --out $(BUILD)/signoff_ci_group
	$(SIGNOFF) run signoff/itc_top.toml $(SIGNOFF_ARGS_itc_top) --only mutants --out $(BUILD)/signoff_ci_mutants
	$(SIGNOFF) run signoff/itc_group.toml $(SIGNOFF_ARGS_itc_group) --only mutants --out $(BUILD)/signoff_ci_group_mutants

# The activity checks on every run but windows, and their failing case; the release
# comparison's failing cases
ci-activity:
	$(MAKE) --no-print-directory activity activity-test release-compare-test

# The 170 MHz configurations' lock, design and bench checks. Mutants and coverage do not depend
# on the period, so they run at 155 MHz alone.
ci-grade:
	$(SIGNOFF) run signoff/itc_top_170.toml $(SIGNOFF_ARGS_itc_top_170) -j 4 --only lock,design,bench --out $(BUILD)/signoff_ci_top_170
	$(SIGNOFF) run signoff/itc_group_170.toml $(SIGNOFF_ARGS_itc_group_170) -j 4 --only lock,design,bench --out $(BUILD)/signoff_ci_group_170

# The group's abstract against release 1.3's, and the comparison's failing cases
ci-lef-compare: views-itc_group
	$(MAKE) --no-print-directory lef-compare lef-compare-test

ci-itc_group: check-floorplan-itc_group check-floorplan-test early-itc_group \
  check-route-itc_group check-route-test equiv-itc_group views-itc_group ci-lef-compare

ci-itc_top: check-floorplan-itc_top check-floorplan-test-top early-itc_top check-route-itc_top equiv-itc_top antenna-strict-test \
  ci-port-delays-test

# The check of the port delays is tried in CI on sign-off's extraction of the finished top,
# which the ECO round reads.
ci-port-delays-test: $(ECO_INPUTS_itc_top)
	$(MAKE) port-delays-test PORT_SOURCE=$(BUILD)/signoff_parasitics_itc_top

# Sign-off of both levels at both grades, one whole run at a time, then our own checks that the
# sign-off command does not make, those of timing at each grade. A failing sign-off run does
# not stop the others or the checks, and fails the target at the end.
signoff:
	$(MAKE) eco-itc_group views-itc_group resize-itc_top gds-itc_group gds-itc_top
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do $(MAKE) --no-print-directory signoff-$$config || status=1; done; \
	$(MAKE) -k scan-shift four-state $(addprefix flat-timing-,$(GRADES)) check-floorplan $(addprefix port-delays-,$(GRADES)) \
	  lef-compare activity release-compare reset-cases || status=1; \
	exit $$status

# Our own timing checks at one grade
$(addprefix flat-timing-,$(GRADES)): flat-timing-%:
	$(MAKE) --no-print-directory flat-timing GRADE=$*

$(addprefix port-delays-,$(GRADES)): port-delays-%:
	$(MAKE) --no-print-directory port-delays GRADE=$*

.PHONY: excerpts all ci ci-function ci-itc_group ci-itc_top ci-port-delays-test signoff check-floorplan gds-itc_group gds-itc_top pin-order images \
  lef-compare lef-table lef-compare-test ci-activity ci-grade ci-lef-compare $(addprefix flat-timing-,$(GRADES)) $(addprefix port-delays-,$(GRADES))
