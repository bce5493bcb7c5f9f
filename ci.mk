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
# Every level from a clean build, then the whole sign-off and own checks
# ----------------------------------------------------------------------------
# The levels' runs go one after the other, since the top's reads the slice's
# verdict, and the own checks run beside them on the same layouts.
SIGNOFF_LOG := $(BUILD)/signoff_verdicts.log

signoff:
	find $(BUILD)/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +
	$(MAKE) memory-views handoff THREADS=$(THREADS)
	$(MAKE) -j 2 signoff-levels own-checks THREADS=$(THREADS)
	@cat $(SIGNOFF_LOG)
	@test "$$(grep -c '^SIGNOFF PASS' $(SIGNOFF_LOG))" -eq 2

.PHONY: signoff-levels own-checks

signoff-levels:
	@rm -f $(SIGNOFF_LOG)
	status=0; \
	for level in tve_slice tve_top; do \
		signoff run signoff/$$level.toml -j 6 --record > $(BUILD)/signoff_$$level.log 2>&1 || status=1; \
		grep -E '^ *(FAIL|ERROR)' $(BUILD)/signoff_$$level.log; \
		tail -1 $(BUILD)/signoff_$$level.log >> $(SIGNOFF_LOG); \
	done; \
	exit $$status

own-checks:
	$(MAKE) checks flow-gate clock-report CHECK_THREADS=3 GATE_THREADS=2
	scripts/check_floorplan.sh tve_slice $(BUILD)/tve_slice/3_place.def flow/tve_slice/setup.tcl
	scripts/check_floorplan.sh tve_top $(BUILD)/tve_top/3_place.def flow/tve_top/setup.tcl \
		--lef $(BUILD)/tve_slice/views/tve_slice.lef
