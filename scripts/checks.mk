# The project's own checks, for what the sign-off command does not measure
# Included by the top-level Makefile. Every target fails when its check fails or cannot run.

CHECK_RESULTS ?= build/flow/results/asap7/pondweed_qm/base
CHECK_NETLIST ?= $(CHECK_RESULTS)/1_2_yosys.v
CHECK_ODB ?= $(CHECK_RESULTS)/3_place.odb
CHECK_POWER_ODB ?= $(CHECK_ODB)
CHECK_POWER_NETLIST ?=
CHECK_POWER_SPEF ?=
CHECK_SCAN_ODB ?= $(CHECK_ODB)
CHECK_CLOCK_ODB ?= $(CHECK_RESULTS)/6_final.odb
CHECK_SPEF_DIR ?= build/signoff/full/parasitics

OWN_CHECKS = check-fourstate check-sram-enables check-power-ratio check-vt check-scan check-clock-slew

.PHONY: own-checks $(OWN_CHECKS)

# Every check runs, and the target fails at the end if any one failed.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# Four-state reset, on the RTL and on the synthesised netlist
check-fourstate:
	@status=0; \
	scripts/fourstate.sh || status=1; \
	scripts/fourstate.sh $(CHECK_NETLIST) || status=1; \
	exit $$status

check-sram-enables:
	scripts/sram_enables.sh

check-power-ratio:
	scripts/power_ratio.sh $(CHECK_POWER_ODB) $(CHECK_POWER_NETLIST) $(CHECK_POWER_SPEF)

check-vt:
	ODB=$(CHECK_ODB) openroad -exit -no_init -no_splash scripts/vt_share.tcl

check-scan:
	scripts/scan_shift.sh $(CHECK_SCAN_ODB)

# Clock-tree slew against the flow SDC's limit, at every corner in both modes, on the
# routed design with sign-off's extracted parasitics
check-clock-slew:
	@mkdir -p build/checks/clock_slew; status=0; \
	for mode in func shift; do for corner in SS TT FF; do \
	  ODB=$(CHECK_CLOCK_ODB) SPEF=$(CHECK_SPEF_DIR)/$$corner.spef CORNER=$$corner MODE=$$mode \
	    openroad -exit -no_init -no_splash scripts/clock_slew.tcl > build/checks/clock_slew/$$mode.$$corner.log 2>&1 \
	    || status=1; \
	  grep "^clock slew\|^CLOCK_SLEW" build/checks/clock_slew/$$mode.$$corner.log || { echo "CLOCK_SLEW FAIL: no result for $$mode $$corner"; status=1; }; \
	done; done; exit $$status
