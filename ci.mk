# ============================================================================
# ci.mk  Test command of every landing, and the whole sign-off
# ============================================================================

CI_OUT := $(BUILD)/ci

.PHONY: ci ci-model ci-function-slice ci-function-top ci-layout ci-flow ci-early \
	ci-floorplan ci-equivalence signoff memory-views

# Memory views for sign-off, without the platform's placeholder energy tables
MEMORY_VIEWS := $(addprefix $(BUILD)/kit/,fakeram7_256x32.lib fakeregfile_128x64.lib fakeregfile_32x46.lib)

memory-views: $(MEMORY_VIEWS)

$(MEMORY_VIEWS) &: scripts/memory_views.py
	python3 scripts/memory_views.py $(PLATFORM_DIR) $(BUILD)/kit

# The function runs of both levels and the layout go side by side, so run
# this with make -j 3 or more and THREADS a third of the cores.
ci: ci-model ci-function-slice ci-function-top ci-layout
	@echo "CI PASS"

# ----------------------------------------------------------------------------
# Reference model and generated vectors
# ----------------------------------------------------------------------------
ci-model:
	python3 -m pytest -q model
	python3 tests/cases/gen_cases.py --check
	$(MAKE) spare-map-test
	$(MAKE) metal-gaps-test

# ----------------------------------------------------------------------------
# Lock, design description, bench, coverage and mutants at each level
# ----------------------------------------------------------------------------
ci-function-slice: memory-views
	signoff lock
	signoff run signoff/tve_slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
		--out $(CI_OUT)/slice_function

ci-function-top: memory-views
	signoff run signoff/tve_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
		--out $(CI_OUT)/top_function

# ----------------------------------------------------------------------------
# Flow at full size through detailed routing, then the checks of its layouts
# ----------------------------------------------------------------------------
ci-layout: ci-flow
	$(MAKE) ci-early ci-floorplan ci-equivalence THREADS=$(THREADS)

ci-flow:
	$(MAKE) final-slice views-slice final-top THREADS=$(THREADS)
	$(MAKE) flow-gate

# ----------------------------------------------------------------------------
# Constraints and taps on each placed level
# ----------------------------------------------------------------------------
ci-early: memory-views
	signoff run signoff/tve_slice.toml --early $(BUILD)/tve_slice/3_place.def -j $(THREADS) \
		--out $(CI_OUT)/slice_early
	signoff run signoff/tve_top.toml --early $(BUILD)/tve_top/3_place.def -j $(THREADS) \
		--out $(CI_OUT)/top_early

# ----------------------------------------------------------------------------
# Floorplan and scan targets on the placed levels
# ----------------------------------------------------------------------------
ci-floorplan:
	scripts/check_floorplan.sh tve_slice $(BUILD)/tve_slice/3_place.def flow/tve_slice/setup.tcl
	scripts/check_floorplan.sh tve_top $(BUILD)/tve_top/3_place.def flow/tve_top/setup.tcl \
		--lef $(BUILD)/tve_slice/views/tve_slice.lef

# ----------------------------------------------------------------------------
# Last netlist of each level against the RTL
# ----------------------------------------------------------------------------
ci-equivalence:
	$(MAKE) equivalence

# ----------------------------------------------------------------------------
# Both steppings from a clean build, then the whole sign-off and own checks
# ----------------------------------------------------------------------------
# A top's run reads its slice's verdict, so each slice runs before its top.
# A top's run holds over 20 GB, and a slice's run at 6 jobs up to about 20
# GB with its tools, on a machine of 47 GB: two tops at once, two slices
# beside the own checks, and a top beside a slice each ran it out of memory
# (runs R17 and R25). So the A0 slice runs first with the own checks beside
# it, then the A1 slice, the A0 top and the A1 top, each alone.
# SIGNOFF_FLAGS takes the flags of every level's run.
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS  ?= 6
SIGNOFF_LOG   := $(BUILD)/signoff_verdicts.log
A1_LEVELS     := $(A1_DIR)/levels

signoff:
	find $(BUILD)/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +
	$(MAKE) -j 2 memory-views handoff a1-synth a1-signoff-links THREADS=$(THREADS)
	$(MAKE) signoff-lock-found
	$(MAKE) -k -j 2 signoff-tve_slice own-checks-all THREADS=$(THREADS) CHECK_THREADS=4; first=$$?; \
		$(MAKE) -k signoff-tve_slice_a1; second=$$?; \
		$(MAKE) -k signoff-tve_top; third=$$?; \
		$(MAKE) -k signoff-tve_top_a1; fourth=$$?; \
		cat $(foreach level,tve_slice tve_slice_a1 tve_top tve_top_a1,$(BUILD)/verdict_$(level).txt) \
			> $(SIGNOFF_LOG); cat $(SIGNOFF_LOG); \
		test $$first$$second$$third$$fourth = 0000 && test "$$(grep -c '^SIGNOFF PASS' $(SIGNOFF_LOG))" -eq 4 && \
		$(MAKE) --no-print-directory signoff-lock-compared

.PHONY: signoff-levels signoff-levels-a1 own-checks own-checks-a1 own-checks-all \
	signoff-tve_slice signoff-tve_top signoff-tve_slice_a1 signoff-tve_top_a1

# Sign-off's lock check compares the configurations' limits with the
# specification's lock, which it looks for beside the folder where a run
# starts: the checkout for A0, the A1 tree for A1. Where it finds none, that
# check is only 'not applicable' and a level can still pass, so make signoff
# stops before the runs when either folder finds no lock, and fails after
# them when any level's verdict lists the lock check as not applicable (in
# run R21 three levels ran without it).
.PHONY: signoff-lock-found signoff-lock-compared
signoff-lock-found:
	@for dir in $(CURDIR) $(abspath $(A1_TREE)); do \
		out=$$(cd $$dir && signoff lock 2>&1); status=$$?; echo "$$dir: $$out"; \
		if [ $$status -ne 0 ] || echo "$$out" | grep -q 'N/A'; then \
			echo "make signoff: no lock was compared from $$dir, so its levels would run without the lock check"; exit 1; fi; \
	done

signoff-lock-compared:
	@if grep -E 'not applicable: (.*, )?lock(,|$$)' $(SIGNOFF_LOG); then \
		echo "make signoff: the lock check was not applicable at the levels above"; exit 1; fi; \
	echo "make signoff: the lock check ran at every level"

# One level's run, its failures printed and its verdict kept. A1's
# configurations name their paths from the A1 tree.
signoff-tve_slice signoff-tve_top:
	@rm -f $(BUILD)/verdict_$(@:signoff-%=%).txt
	signoff run signoff/$(@:signoff-%=%).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
		> $(BUILD)/signoff_$(@:signoff-%=%).log 2>&1; status=$$?; \
		grep -E '^ *(FAIL|ERROR)' $(BUILD)/signoff_$(@:signoff-%=%).log; \
		tail -1 $(BUILD)/signoff_$(@:signoff-%=%).log > $(BUILD)/verdict_$(@:signoff-%=%).txt; exit $$status

signoff-tve_slice_a1 signoff-tve_top_a1: a1-signoff-links
	@rm -f $(BUILD)/verdict_$(@:signoff-%=%).txt
	(cd $(A1_TREE) && signoff run $(CURDIR)/signoff/$(@:signoff-%=%).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)) \
		> $(BUILD)/signoff_$(@:signoff-%=%).log 2>&1; status=$$?; \
		grep -E '^ *(FAIL|ERROR)' $(BUILD)/signoff_$(@:signoff-%=%).log; \
		tail -1 $(BUILD)/signoff_$(@:signoff-%=%).log > $(BUILD)/verdict_$(@:signoff-%=%).txt; exit $$status

# The release runs, each with its own folder so that a top's levels check
# still reads its slice's recorded run. Sign-off compares a release's
# figures with the record, so make signoff goes first.
RELEASE_LEVELS ?= tve_slice tve_slice_a1 tve_top tve_top_a1

.PHONY: release
release:
	@status=0; for level in $(RELEASE_LEVELS); do \
		case $$level in \
			*_a1) (cd $(A1_TREE) && signoff run $(CURDIR)/signoff/$$level.toml --release -j $(SIGNOFF_JOBS) \
				--out $(abspath $(BUILD))/release/$$level) > $(BUILD)/release_$$level.log 2>&1 || status=1 ;; \
			*) signoff run signoff/$$level.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/release/$$level \
				> $(BUILD)/release_$$level.log 2>&1 || status=1 ;; \
		esac; \
		tail -1 $(BUILD)/release_$$level.log; \
	done; exit $$status

# Each stepping alone, slice then top
signoff-levels:
	$(MAKE) -k signoff-tve_slice signoff-tve_top

signoff-levels-a1:
	$(MAKE) -k signoff-tve_slice_a1 signoff-tve_top_a1

own-checks-all: own-checks own-checks-a1

# Every check runs, whichever fails.
own-checks:
	$(MAKE) -k checks flow-gate clock-report floorplan-checks CHECK_THREADS=$(CHECK_THREADS) GATE_THREADS=2

.PHONY: floorplan-checks
floorplan-checks:
	@status=0; \
	scripts/check_floorplan.sh tve_slice $(BUILD)/tve_slice/3_place.def flow/tve_slice/setup.tcl || status=1; \
	scripts/check_floorplan.sh tve_top $(BUILD)/tve_top/3_place.def flow/tve_top/setup.tcl \
		--lef $(BUILD)/tve_slice/views/tve_slice.lef || status=1; \
	exit $$status

# A1's own checks run the A1 tree's scripts on a folder that holds A1's
# levels under their own names. A1 keeps A0's placement (sign-off's frozen
# check), so the floorplan check and the flow gate of A0 stand for it.
own-checks-a1: a1-tree a1
	rm -rf $(A1_LEVELS) && mkdir -p $(A1_LEVELS)
	ln -s $(abspath $(SLICE_A1)) $(A1_LEVELS)/tve_slice
	ln -s $(abspath $(TOP_A1)) $(A1_LEVELS)/tve_top
	ln -s $(abspath $(BUILD)/kit) $(A1_LEVELS)/kit
	$(MAKE) -k a1-own-scripts equivalence-a1 spare-map-check

.PHONY: a1-own-scripts
a1-own-scripts:
	@status=0; cd $(A1_TREE) && export BUILD=$(abspath $(A1_LEVELS)) PLATFORM_DIR=$(PLATFORM_DIR) \
		SIM_THREADS=$(CHECK_THREADS) THREADS=$(CHECK_THREADS) CLOCK_JOBS=$(CHECK_THREADS); \
	for level in tve_slice tve_top; do \
		scripts/scan_shift.sh $$level || status=1; \
		scripts/x_check.sh $$level || status=1; \
		scripts/x_check.sh $$level --netlist || status=1; \
	done; \
	scripts/flat_timing.sh || status=1; \
	scripts/clock_report.sh || status=1; \
	exit $$status
