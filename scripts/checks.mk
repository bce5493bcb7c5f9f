# ============================================================================
# checks.mk  Scan, reset, flat timing and equivalence checks
# ============================================================================

SIMULATOR    ?= $(CURDIR)/tools/simulate.sh
CHECK_THREADS ?= 4
GATE_THREADS  ?= 2
export SIMULATOR


.PHONY: checks scan-shift scan-shift-slice scan-shift-top x-check x-check-slice \
	x-check-top x-check-netlist flat-timing flow-gate handshake-proof

checks: scan-shift x-check x-check-netlist flat-timing equivalence handshake-proof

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
# Reset handshake's held state, proved and refuted
# ----------------------------------------------------------------------------
# The short task is expected to fail, and the model checker exits 0 only when
# each task ends as expected.
handshake-proof:
	@for task in hold short flush; do \
		rm -rf $(BUILD)/checks/handshake_$$task; mkdir -p $(BUILD)/checks; \
		sby -f -d $(BUILD)/checks/handshake_$$task tests/formal/tve_handshake.sby $$task \
			> $(BUILD)/checks/handshake_$$task.log 2>&1 || { tail -20 $(BUILD)/checks/handshake_$$task.log; exit 1; }; \
		grep DONE $(BUILD)/checks/handshake_$$task.log; \
	done

# ----------------------------------------------------------------------------
# Flat timing, both corners and modes
# ----------------------------------------------------------------------------
flat-timing:
	THREADS=$(CHECK_THREADS) BUILD=$(CURDIR)/$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) scripts/flat_timing.sh

# ----------------------------------------------------------------------------
# Own deck for metal gaps at short edges, against cases under and over 18 nm
# ----------------------------------------------------------------------------
.PHONY: metal-gaps-test
metal-gaps-test:
	FLOW_HOME=$(FLOW_HOME) tests/cases/metal_gaps_bad/run.sh $(BUILD)/checks/metal_gaps_test

# ----------------------------------------------------------------------------
# Clock skew, insertion delay and slew, every corner and mode
# ----------------------------------------------------------------------------
.PHONY: clock-report

clock-report:
	CLOCK_JOBS=$(CHECK_THREADS) BUILD=$(CURDIR)/$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) scripts/clock_report.sh

# ----------------------------------------------------------------------------
# Routed levels against the pending list
# ----------------------------------------------------------------------------
# Both levels run even when the first fails.
flow-gate:
	@status=0; \
	for level in tve_slice tve_top; do \
		GATE_THREADS=$(GATE_THREADS) BUILD=$(CURDIR)/$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
			scripts/flow_gate.sh $$level || status=1; \
	done; \
	exit $$status
