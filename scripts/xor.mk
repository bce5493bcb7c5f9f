# ============================================================================
# xor.mk  Layout XOR of the steppings below V1
# ============================================================================

PYTHON_EXE   ?= python3
XOR_THREADS  ?= 4
XOR_OUT      ?= $(BUILD)/layout_xor
XOR_LEVEL    ?= tve_slice
A1_SLICE_GDS ?= $(BUILD)/tve_slice_a1/6_final.gds
A1_TOP_GDS   ?= $(BUILD)/tve_top_a1/6_final.gds

.PHONY: layout-xor layout-xor-slice layout-xor-top layout-xor-test

# ----------------------------------------------------------------------------
# A0 against A1 at each level
# ----------------------------------------------------------------------------
layout-xor: layout-xor-slice layout-xor-top

layout-xor-slice: $(BUILD)/tve_slice/6_final.gds $(A1_SLICE_GDS)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) scripts/layout_xor.py --threads $(XOR_THREADS) \
		$(BUILD)/tve_slice/6_final.gds $(A1_SLICE_GDS) tve_slice $(XOR_OUT)/tve_slice

layout-xor-top: $(BUILD)/tve_top/6_final.gds $(A1_TOP_GDS)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) scripts/layout_xor.py --threads $(XOR_THREADS) \
		$(BUILD)/tve_top/6_final.gds $(A1_TOP_GDS) tve_top $(XOR_OUT)/tve_top

# ----------------------------------------------------------------------------
# Good, upper-layer and moved-cell copies of one level
# ----------------------------------------------------------------------------
layout-xor-test:
	PYTHON_EXE=$(PYTHON_EXE) XOR_THREADS=$(XOR_THREADS) BUILD=$(abspath $(BUILD)) PLATFORM_DIR=$(PLATFORM_DIR) \
		tests/cases/layout_xor_bad/run.sh $(XOR_LEVEL) $(abspath $(XOR_OUT))/test_$(XOR_LEVEL)
