# Project checks beyond the sign-off command
# The targets have no dependencies on the flow's stages. A fault's copy damages a built stage, and
# a dependency would rebuild the next one from it, so a missing stage simply fails the check.

OWN_CHECKS := check-four-state check-scan-shift check-floorplan check-clock check-cells check-supply-frozen
.PHONY: checks $(OWN_CHECKS) check-supply-frozen

check-four-state:
	scripts/four_state_sim

check-scan-shift:
	scripts/scan_shift

check-floorplan:
	scripts/openroad_check check_floorplan 600

check-clock:
	scripts/openroad_check check_clock 900

check-cells:
	scripts/openroad_check check_cells 300

# The supply grid as the floorplan built it, against the final database
check-supply-frozen:
	SUPPLY_START=$(BUILD_DIR)/2_floorplan.odb SUPPLY_DATABASE=$(BUILD_DIR)/6_final.odb scripts/openroad_check check_supply_frozen 600

# Every check runs, and the target fails if any of them did.
checks:
	@failed=; for target in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
