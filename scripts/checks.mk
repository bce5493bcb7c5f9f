# ============================================================================
# checks.mk  Scan, reset, flat timing and equivalence checks
# ============================================================================

SIMULATOR    ?= $(CURDIR)/tools/simulate.sh
CHECK_THREADS ?= 4
export SIMULATOR


.PHONY: checks scan-shift scan-shift-slice scan-shift-top x-check x-check-slice \
	x-check-top x-check-netlist flat-timing

checks: scan-shift x-check x-check-netlist flat-timing equivalence

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice:
	SIM_THREADS=$(CHECK_THREADS) BUILD=$(CURDIR)/$(BUILD) scripts/scan_shift.sh tve_slice

scan-shift-top:
	SIM_THREADS=$(CHECK_THREADS) BUILD=$(CURDIR)/$(BUILD) scripts/scan_shift.sh tve_top

# ----------------------------------------------------------------------------
# Control outputs after reset, from an unknown state
# ----------------------------------------------------------------------------
x-check: x-check-slice x-check-top

x-check-slice:
	SIM_THREADS=$(CHECK_THREADS) BUILD=$(CURDIR)/$(BUILD) scripts/x_check.sh tve_slice

x-check-top:
	SIM_THREADS=$(CHECK_THREADS) BUILD=$(CURDIR)/$(BUILD) scripts/x_check.sh tve_top

x-check-netlist:
	SIM_THREADS=$(CHECK_THREADS) BUILD=$(CURDIR)/$(BUILD) scripts/x_check.sh tve_slice --netlist
	SIM_THREADS=$(CHECK_THREADS) BUILD=$(CURDIR)/$(BUILD) scripts/x_check.sh tve_top --netlist

# ----------------------------------------------------------------------------
# Flat timing, both corners and modes
# ----------------------------------------------------------------------------
flat-timing:
	THREADS=$(CHECK_THREADS) BUILD=$(CURDIR)/$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) scripts/flat_timing.sh
