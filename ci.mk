# ============================================================================
# ci.mk  Test command of every landing, and the whole sign-off
# ============================================================================

CI_OUT := $(BUILD)/ci

.PHONY: ci ci-model ci-function ci-flow ci-early ci-floorplan ci-equivalence signoff memory-views

# Memory views for sign-off, without the platform's placeholder energy tables
MEMORY_VIEWS := $(addprefix $(BUILD)/kit/,fakeram7_256x32.lib fakeregfile_128x64.lib fakeregfile_32x46.lib)

memory-views: $(MEMORY_VIEWS)

$(MEMORY_VIEWS) &: scripts/memory_views.py
	python3 scripts/memory_views.py $(PLATFORM_DIR) $(BUILD)/kit

ci: ci-model ci-function ci-flow ci-early ci-floorplan ci-equivalence
	@echo "CI PASS"

# ----------------------------------------------------------------------------
# Reference model and generated vectors
# ----------------------------------------------------------------------------
ci-model:
	python3 -m pytest -q model
	python3 tests/cases/gen_cases.py --check

# ----------------------------------------------------------------------------
# Lock, design description, bench, coverage and mutants at both levels
# ----------------------------------------------------------------------------
ci-function: memory-views
	signoff lock
	signoff run signoff/tve_slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
		--out $(CI_OUT)/slice_function
	signoff run signoff/tve_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
		--out $(CI_OUT)/top_function

# ----------------------------------------------------------------------------
# Flow at full size through detailed routing, held to the pending list
# ----------------------------------------------------------------------------
ci-flow:
	$(MAKE) final-slice views-slice final-top THREADS=$(THREADS)
	$(MAKE) flow-gate

# ----------------------------------------------------------------------------
# Constraints and taps on each placed level
# ----------------------------------------------------------------------------
ci-early: ci-flow memory-views
	signoff run signoff/tve_slice.toml --early $(BUILD)/tve_slice/3_place.def -j $(THREADS) \
		--out $(CI_OUT)/slice_early
	signoff run signoff/tve_top.toml --early $(BUILD)/tve_top/3_place.def -j $(THREADS) \
		--out $(CI_OUT)/top_early

# ----------------------------------------------------------------------------
# Floorplan and scan targets on the placed levels
# ----------------------------------------------------------------------------
ci-floorplan: ci-flow
	scripts/check_floorplan.sh tve_slice $(BUILD)/tve_slice/3_place.def flow/tve_slice/setup.tcl
	scripts/check_floorplan.sh tve_top $(BUILD)/tve_top/3_place.def flow/tve_top/setup.tcl \
		--lef $(BUILD)/tve_slice/views/tve_slice.lef

# ----------------------------------------------------------------------------
# Last netlist of each level against the RTL
# ----------------------------------------------------------------------------
ci-equivalence: ci-flow
	$(MAKE) equivalence

# ----------------------------------------------------------------------------
# Every level from a clean build, then the whole sign-off and own checks
# ----------------------------------------------------------------------------
signoff: memory-views
	rm -rf $(BUILD)/tve_slice $(BUILD)/tve_top $(BUILD)/handoff
	$(MAKE) handoff THREADS=$(THREADS)
	signoff run signoff/tve_slice.toml -j 4
	signoff run signoff/tve_top.toml -j 4
	$(MAKE) checks flow-gate clock-report
	scripts/check_floorplan.sh tve_slice $(BUILD)/tve_slice/3_place.def flow/tve_slice/setup.tcl
	scripts/check_floorplan.sh tve_top $(BUILD)/tve_top/3_place.def flow/tve_top/setup.tcl \
		--lef $(BUILD)/tve_slice/views/tve_slice.lef
