LEVELS = itc_group itc_top

# The top reads the group as a hardened block, through its abstract and slow timing view.
SYNTH_INPUTS_itc_top = $(BUILD)/itc_group/itc_group.lef $(BUILD)/itc_group/itc_group_slow.lib
SYNTH_LEF_itc_top = $(BUILD)/itc_group/itc_group.lef
SYNTH_LIBERTY_itc_top = $(BUILD)/itc_group/itc_group_slow.lib
SYNTH_BLACKBOX_itc_top = itc_group

all: final-itc_group final-itc_top

include tools/flow.mk

# CHECKS
check-floorplan: check-floorplan-itc_group check-floorplan-test

# CI runs the flow as far as it goes, then our floorplan check and the early sign-off.
ci:
	$(MAKE) final-itc_group
	$(MAKE) check-floorplan early-itc_group
	$(MAKE) views-itc_group
	$(MAKE) final-itc_top
	$(MAKE) early-itc_top

signoff:
	$(MAKE) final-itc_group final-itc_top
	$(MAKE) signoff-itc_group signoff-itc_top

.PHONY: all ci signoff check-floorplan
