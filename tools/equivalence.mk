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

# A1's netlists against A1's RTL, with the A1 tree's own copy of the script
.PHONY: equivalence-a1

equivalence-a1:
	@status=0; cd $(A1_TREE) && for level in tve_slice tve_top; do \
		THREADS=$(EQCHECK_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) tools/eqcheck.sh $$level \
			$(abspath $(A1_LEVELS))/$$level/6_final.v $(abspath $(A1_LEVELS))/checks/eq_$$level || status=1; \
	done; exit $$status
