LEVELS = itc_group itc_top

all: final-itc_group final-itc_top

include tools/flow.mk

# CHECKS
check-floorplan: check-floorplan-itc_group check-floorplan-test

# CI runs the flow as far as it goes, then our floorplan check and the early sign-off.
ci:
	$(MAKE) final-itc_group
	$(MAKE) check-floorplan early-itc_group

signoff:
	$(MAKE) final-itc_group final-itc_top
	$(MAKE) signoff-itc_group signoff-itc_top

.PHONY: all ci signoff check-floorplan
