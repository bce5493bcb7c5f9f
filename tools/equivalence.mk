# ============================================================================
# equivalence.mk  Equivalence of each level's last netlist with the RTL
# ============================================================================

EQCHECK_THREADS ?= 4

# Newest netlist that a level's flow has written
last_netlist = $(firstword $(shell ls -t $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/3_place.v 2>/dev/null) \
	$(BUILD)/$(1)/no_netlist.v)

.PHONY: equivalence equivalence-slice equivalence-top

equivalence: equivalence-slice equivalence-top

equivalence-slice:
	THREADS=$(EQCHECK_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
		tools/eqcheck.sh tve_slice $(call last_netlist,tve_slice) $(BUILD)/checks/eq_tve_slice

# The slices are black boxes here and are proved at their own level.
equivalence-top:
	THREADS=$(EQCHECK_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
		tools/eqcheck.sh tve_top $(call last_netlist,tve_top) $(BUILD)/checks/eq_tve_top
