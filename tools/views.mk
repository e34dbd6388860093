# Hand-off views of both levels, gathered in $(VIEWS_DIR)/LEVEL. Included by the Makefile.

VIEWS_DIR ?= $(BUILD)/views
VIEW_CORNERS = slow typ fast
VIEW_MODES = func mbist shift
# Sign-off names its parasitics after the kit's corners.
SPEF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
final_stage = $(or $(NETLIST_STAGE_$(1)),finish)
final_odb = $(BUILD)/$(1)/$(call final_stage,$(1)).odb
# A level's files carry its design's name, which VIEW_NAME_LEVEL gives where the two differ.
view_name = $(or $(VIEW_NAME_$(1)),$(1))
extraction = $(VIEWS_DIR)/extraction/$(1)/parasitics

# views_rules LEVEL: the views of one level, from its final stage
define views_rules
# DATABASE AND GDS
$(VIEWS_DIR)/$(1)/$(call view_name,$(1)).odb $(VIEWS_DIR)/$(1)/$(call view_name,$(1)).def &: $(call final_odb,$(1))
	@mkdir -p $(VIEWS_DIR)/$(1)
	cp -f $(call final_odb,$(1)) $(VIEWS_DIR)/$(1)/$(call view_name,$(1)).odb
	cp -f $(BUILD)/$(1)/$(call final_stage,$(1)).def $(VIEWS_DIR)/$(1)/$(call view_name,$(1)).def

$(VIEWS_DIR)/$(1)/$(call view_name,$(1)).gds: $(BUILD)/$(1)/$(call view_name,$(1)).gds
	@mkdir -p $(VIEWS_DIR)/$(1)
	cp -f $$< $$@

# ABSTRACT AND TIMING VIEWS
# Written by the level's own view rule, from its final stage unless VIEW_STAGE says otherwise.
# The abstract comes out of the same run as the slow view, just ahead of it.
$(VIEWS_DIR)/$(1)/$(call view_name,$(1)).lef: $(BUILD)/$(1)/$(call view_name,$(1))_slow.lib
	@mkdir -p $(VIEWS_DIR)/$(1)
	cp -f $(BUILD)/$(1)/$(call view_name,$(1)).lef $$@

$(VIEWS_DIR)/$(1)/$(call view_name,$(1))_%.lib: $(BUILD)/$(1)/$(call view_name,$(1))_%.lib
	@mkdir -p $(VIEWS_DIR)/$(1)
	cp -f $$< $$@

# NETLISTS
$(VIEWS_DIR)/$(1)/$(call view_name,$(1)).v $(VIEWS_DIR)/$(1)/$(call view_name,$(1))_pg.v &: $(call final_odb,$(1)) scripts/write_netlist.tcl
	@mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_DIR)/logs
	CHECK_ODB=$(call final_odb,$(1)) CHECK_NETLIST=$(VIEWS_DIR)/$(1)/$(call view_name,$(1)).v CHECK_SUPPLY_NETLIST=$(VIEWS_DIR)/$(1)/$(call view_name,$(1))_pg.v \
	  $(LAYPNR) -exit scripts/write_netlist.tcl > $(VIEWS_DIR)/logs/$(1)_netlist.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/$(1)_netlist.log; exit 1; }

# SPARE CELLS
# A level that an ECO made names the ECO's list of used spares in SPARES_USED_LEVEL, which the
# table is checked against. The list is looked up when the rule runs, since the ECO's make
# include comes after this one.
$(VIEWS_DIR)/$(1)/$(call view_name,$(1))_spares.txt: $(call final_odb,$(1)) scripts/spare_table.tcl scripts/spare_use.tcl
	@mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_DIR)/logs
	SPARE_ODB=$(call final_odb,$(1)) SPARE_TABLE=$$@ SPARES_USED=$$(SPARES_USED_$(1)) \
	  $(LAYPNR) -exit scripts/spare_table.tcl > $(VIEWS_DIR)/logs/$(1)_spares.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/$(1)_spares.log; exit 1; }

# PARASITICS
# Sign-off's own extraction of the final layout, one file a corner. The group's configuration
# names build/ itself, so with another BUILD it still extracts build/itc_group/eco.def.
$(foreach corner,$(SPEF_CORNERS),$(call extraction,$(1))/$(corner).spef) &: $(call final_odb,$(1))
	@mkdir -p $(VIEWS_DIR)/logs
	$(SIGNOFF) run signoff/$(1).toml $(VIEW_SIGNOFF_ARGS_$(1)) -j $(call view_threads,$(1)) --only parasitics \
	  --out $(VIEWS_DIR)/extraction/$(1) > $(VIEWS_DIR)/logs/$(1)_parasitics.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/$(1)_parasitics.log; exit 1; }
	@for corner in $(SPEF_CORNERS); do \
	  test -s $(call extraction,$(1))/$$$$corner.spef || { echo "missing $(call extraction,$(1))/$$$$corner.spef"; exit 1; }; \
	done

$(VIEWS_DIR)/$(1)/$(call view_name,$(1))_%.spef: $(call extraction,$(1))/%.spef
	@mkdir -p $(VIEWS_DIR)/$(1)
	cp -f $$< $$@

# CONSTRAINTS
# Each mode's SDC at each grade as read on the final layout with sign-off's slow and fast
# parasitics. A grade's mode is named with its grade (170_func), and its constraints source the
# specification's, so every SDC of the level is an input.
$(VIEWS_DIR)/$(1)/$(call view_name,$(1))_%.sdc: constraints/$(call view_name,$(1))_%.sdc $(call final_odb,$(1)) scripts/write_mode_sdc.tcl $(wildcard constraints/$(call view_name,$(1))_*.sdc) constraints/itc_port_budgets.tcl \
  $(call extraction,$(1))/slow_1p08V_125C.spef $(call extraction,$(1))/fast_1p32V_m40C.spef $(filter %.lib,$(LAYOUT_INPUTS_$(1)))
	@mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_DIR)/logs
	THREADS=$(call view_threads,$(1)) LEVEL=$(1) VIEW_MODE=$$* VIEW_STAGE=$(call final_stage,$(1)) \
	  VIEW_SPEF_DIR=$(call extraction,$(1)) VIEW_SDC=$$@ $(LAYPNR) -exit scripts/write_mode_sdc.tcl \
	  > $(VIEWS_DIR)/logs/$(1)_sdc_$$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$(1)_sdc_$$*.log; exit 1; }

# ACCURACY
# Each timing view against the netlist that it was written from, at one corner
$(VIEWS_DIR)/accuracy/$(1)_%.rpt: $(VIEWS_DIR)/$(1)/$(call view_name,$(1))_%.lib $(call final_odb,$(1)) scripts/view_accuracy.tcl scripts/view_constraints.tcl \
  $(foreach corner,$(SPEF_CORNERS),$(call extraction,$(1))/$(corner).spef) $(VIEW_INPUTS_$(1))
	@mkdir -p $(VIEWS_DIR)/accuracy $(VIEWS_DIR)/logs
	@for step in netlist model; do \
	  THREADS=$(call view_threads,$(1)) LEVEL=$(1) CORNER=$$* VIEW_STAGE=$(call final_stage,$(1)) ACCURACY_STEP=$$$$step \
	    ACCURACY_VIEW=$(VIEWS_DIR)/$(1)/$(call view_name,$(1))_$$*.lib ACCURACY_SPEF_DIR=$(call extraction,$(1)) ACCURACY_REPORT=$$@ \
	    $(LAYPNR) -exit scripts/view_accuracy.tcl > $(VIEWS_DIR)/logs/$(1)_accuracy_$$*_$$$$step.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/logs/$(1)_accuracy_$$*_$$$$step.log; exit 1; }; \
	done
	@test -s $$@ && grep "^ACCURACY" $(VIEWS_DIR)/logs/$(1)_accuracy_$$*_model.log

VIEW_FILES_$(1) = $(addprefix $(VIEWS_DIR)/$(1)/$(call view_name,$(1)),.odb .def .gds .lef .v _pg.v _spares.txt \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) $(foreach corner,$(SPEF_CORNERS),_$(corner).spef) \
  $(foreach grade,$(GRADES),$(foreach mode,$(VIEW_MODES),$(call grade_config,,$(grade))_$(mode).sdc)))

handoff-$(1): $$(VIEW_FILES_$(1)) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/accuracy/$(1)_$(corner).rpt)
view-accuracy-$(1): $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/accuracy/$(1)_$(corner).rpt)

.PHONY: handoff-$(1) view-accuracy-$(1)
endef

# Every level's views can be built; the hand-off takes HANDOFF_LEVELS.
VIEW_LEVELS ?= $(LEVELS)
HANDOFF_LEVELS ?= $(LEVELS)
$(foreach level,$(VIEW_LEVELS),$(eval $(call views_rules,$(level))))

views: $(addprefix handoff-,$(HANDOFF_LEVELS))

.PHONY: views
