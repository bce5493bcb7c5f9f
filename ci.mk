# ============================================================================
# ci.mk  The test command of every landing
# ============================================================================

CI_OUT := $(BUILD)/ci

.PHONY: ci ci-model ci-function ci-flow ci-early ci-floorplan ci-equivalence

ci: ci-model ci-function ci-flow ci-early ci-floorplan ci-equivalence
	@echo "CI PASS"

# Reference model and generated vectors
ci-model:
	python3 -m pytest -q model
	python3 tests/cases/gen_cases.py --check

# Lock, design description and bench at both levels
ci-function:
	signoff lock
	signoff run signoff/tve_slice.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/slice_function
	signoff run signoff/tve_top.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/top_function

# Constraints and taps on each level's placed layout
ci-early: ci-flow
	signoff run signoff/tve_slice.toml --early $(BUILD)/tve_slice/3_place.def -j $(THREADS) --out $(CI_OUT)/slice_early
	signoff run signoff/tve_top.toml --early $(BUILD)/tve_top/3_place.def -j $(THREADS) --out $(CI_OUT)/top_early

# Floorplan and scan targets on the placed layouts
ci-floorplan: ci-flow
	scripts/check_floorplan.sh tve_slice $(BUILD)/tve_slice/3_place.def flow/tve_slice/setup.tcl
	scripts/check_floorplan.sh tve_top $(BUILD)/tve_top/3_place.def flow/tve_top/setup.tcl \
		--lef $(BUILD)/tve_slice/views/tve_slice.lef
