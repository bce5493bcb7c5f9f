# ============================================================================
# tree.mk  Stepping A1 sources: A0 as committed, with eco patches
# ============================================================================

A1_DIR     := $(BUILD)/a1
A1_TREE    := $(A1_DIR)/tree
A1_PATCHES := $(sort $(wildcard eco/a1_*.patch))
# doc/ is taken too, because the design description names the specification.
A1_SOURCES := rtl tb model tests/cases constraints designs design.json flow tools \
	scripts signoff doc

.PHONY: a1-tree a1-unit

a1-tree: $(A1_DIR)/stamps/tree

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------
# The sources come from HEAD, so their object names stand for their content
# and an uncommitted edit neither enters the tree nor redoes it. The patches
# are taken from the work tree, by name and content.
$(A1_DIR)/stamps/head: FORCE
	@mkdir -p $(@D)
	@git rev-parse $(addprefix HEAD:,$(A1_SOURCES)) > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; fi

$(A1_DIR)/stamps/patches: $(A1_DIR)/stamps/head $(A1_PATCHES) FORCE
	@mkdir -p $(@D)
	@{ cat $<; for patch in $(A1_PATCHES); do echo "$$patch"; cat "$$patch"; done; } \
		| sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; fi

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Patches apply in name order with no fuzz, and a hunk that does not apply,
# or one already applied, stops the build. The tree is built beside its
# place and moved there only when every patch has applied.
$(A1_DIR)/stamps/tree: $(A1_DIR)/stamps/patches
	@test -n "$(A1_PATCHES)" || { echo "a1-tree: no eco/a1_*.patch to apply"; exit 1; }
	rm -rf $(A1_TREE) $(A1_TREE).new
	mkdir -p $(A1_TREE).new
	git archive --format=tar HEAD $(A1_SOURCES) | tar -x -C $(A1_TREE).new
	@for patch in $(A1_PATCHES); do \
		echo "a1-tree: applying $$patch"; \
		patch -d $(A1_TREE).new -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch \
			--reject-file=- < $$patch \
			|| { echo "a1-tree: $$patch does not apply"; rm -rf $(A1_TREE).new; exit 1; }; \
	done
	mv $(A1_TREE).new $(A1_TREE)
	touch $@

# ----------------------------------------------------------------------------
# Unit tests of the changed RTL
# ----------------------------------------------------------------------------
# The two tests that the patches add, and the control block's own test,
# whose block gains the sticky bit's ports.
A1_UNIT := $(abspath $(A1_DIR))/unit

a1-unit: a1-tree
	@mkdir -p $(A1_UNIT)
	cd $(A1_TREE) && scripts/kit_cells.sh $(A1_UNIT)/cells
	cd $(A1_TREE) && printf '%s\n' rtl/macros/fakeregfile_128x64.v rtl/mem/tve_rf_128x64.v \
		rtl/slice/tve_verdict_unit.v tb/unit/tve_verdict_unit_a1_tb.sv > $(A1_UNIT)/verdict_unit_a1.f
	cd $(A1_TREE) && { cat $(A1_UNIT)/cells/cells.f; printf '%s\n' rtl/top/tve_reg_block.v \
		rtl/top/tve_spare_group_a1.v tb/unit/tve_reg_block_a1_tb.sv; } > $(A1_UNIT)/reg_block_a1.f
	cd $(A1_TREE) && printf '%s\n' rtl/common/tve_sync2.v rtl/common/tve_reset_sync.v \
		rtl/top/tve_async_fifo.v rtl/top/tve_reset_handshake.v rtl/top/tve_ring_stop.v \
		rtl/top/tve_reg_block.v rtl/top/tve_control.v tb/unit/tve_control_tb.sv > $(A1_UNIT)/control.f
	@status=0; \
	for test in verdict_unit_a1 reg_block_a1 control; do \
		(cd $(A1_TREE) && SIM_THREADS=$(CHECK_THREADS) tools/simulate.sh tve_$${test}_tb \
			$(A1_UNIT)/$$test.f > $(A1_UNIT)/$$test.log 2>&1) || status=1; \
		echo "$$test: $$(grep -E '^(PASS|FAIL|ERROR)' $(A1_UNIT)/$$test.log | head -3)"; \
	done; \
	exit $$status
