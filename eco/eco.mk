# ============================================================================
# eco.mk  Stepping A1 as a metal-only ECO on A0's routed levels
# ============================================================================

SLICE_A1 := $(BUILD)/tve_slice_a1
TOP_A1   := $(BUILD)/tve_top_a1
A1_CHECK := $(BUILD)/a1_check
A1_STAGE := flow/stage/a1_eco.tcl flow/stage/a1_route.tcl flow/stage/a1_final.tcl
STA      ?= sta

.PHONY: a1 a1-slice a1-top a1-views-slice a1-views-top a1-check a1-timing a1-layout-check a1-spares a1-compare-test

a1: a1-slice a1-top a1-check

# ----------------------------------------------------------------------------
# tve_slice
# ----------------------------------------------------------------------------
# The change is made once in the partition; the top's four copies take it
# through the slice's views and GDS.
a1-slice: $(SLICE_A1)/6_final.gds a1-views-slice

$(SLICE_A1)/stamps/eco: $(SLICE)/6_final.odb $(FLOW_LIB) $(A1_STAGE) \
	flow/tve_slice/setup.tcl flow/tve_slice/a1_eco.tcl constraints/tve_slice.sdc FORCE
	$(stamp)
$(SLICE_A1)/6_1_patch.def: $(SLICE_A1)/stamps/eco
	@mkdir -p $(SLICE_A1)/logs
	$(call layout,tve_slice,flow/stage/a1_eco.tcl,$(SLICE_A1)/logs/6_1_patch.log,BUILD_DIR=$(SLICE_A1) A0_DIR=$(SLICE))
$(SLICE_A1)/6_2_route.def: $(SLICE_A1)/6_1_patch.def
	$(call layout,tve_slice,flow/stage/a1_route.tcl,$(SLICE_A1)/logs/6_2_route.log,BUILD_DIR=$(SLICE_A1))
$(SLICE_A1)/6_final.odb: $(SLICE_A1)/6_2_route.def
	$(call layout,tve_slice,flow/stage/a1_final.tcl,$(SLICE_A1)/logs/6_final.log,BUILD_DIR=$(SLICE_A1))
$(SLICE_A1)/6_final.def $(SLICE_A1)/6_final.v $(SLICE_A1)/6_final.spef: $(SLICE_A1)/6_final.odb
	@test -f $@

$(SLICE_A1)/6_final.gds: $(SLICE_A1)/6_final.def
	$(call stream,tve_slice,$(SLICE_A1),$(KIT_LEFS),$(KIT_GDS))

# Views for the top, made as A0's are. The abstract is written again when
# the views stage changes, since it adds the slice's shapes past its outline.
a1-views-slice: $(SLICE_A1)/views/tve_slice.lef $(SLICE_A1)/views/tve_slice_SS.lib \
	$(SLICE_A1)/views/tve_slice_TT.lib $(SLICE_A1)/views/tve_slice_FF.lib

$(SLICE_A1)/views/tve_slice.sdc: constraints/tve_slice.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@
$(SLICE_A1)/views/tve_slice.lef: $(SLICE_A1)/6_final.odb flow/stage/views.tcl
	$(call layout,tve_slice,flow/stage/views.tcl,$(SLICE_A1)/logs/7_views_LEF.log,BUILD_DIR=$(SLICE_A1) VIEW=LEF)
$(SLICE_A1)/views/tve_slice_%.lib: $(SLICE_A1)/6_final.odb $(SLICE_A1)/views/tve_slice.sdc
	$(call layout,tve_slice,flow/stage/views.tcl,$(SLICE_A1)/logs/7_views_$*.log,BUILD_DIR=$(SLICE_A1) VIEW=$*)

# ----------------------------------------------------------------------------
# tve_top
# ----------------------------------------------------------------------------
a1-top: $(TOP_A1)/6_final.gds

$(TOP_A1)/stamps/eco: $(TOP)/6_final.odb $(FLOW_LIB) $(A1_STAGE) \
	flow/tve_top/setup.tcl flow/tve_top/a1_eco.tcl constraints/tve_top.sdc FORCE
	$(stamp)
$(TOP_A1)/6_1_patch.def: $(TOP_A1)/stamps/eco
	@mkdir -p $(TOP_A1)/logs
	$(call layout,tve_top,flow/stage/a1_eco.tcl,$(TOP_A1)/logs/6_1_patch.log,BUILD_DIR=$(TOP_A1) A0_DIR=$(TOP))
$(TOP_A1)/6_2_route.def: $(TOP_A1)/6_1_patch.def $(SLICE_A1)/views/tve_slice.lef
	$(call layout,tve_top,flow/stage/a1_route.tcl,$(TOP_A1)/logs/6_2_route.log,BUILD_DIR=$(TOP_A1) BLOCK_VIEWS=$(SLICE_A1)/views)
$(TOP_A1)/6_final.odb: $(TOP_A1)/6_2_route.def $(SLICE_A1)/views/tve_slice_SS.lib $(SLICE_A1)/views/tve_slice_FF.lib
	$(call layout,tve_top,flow/stage/a1_final.tcl,$(TOP_A1)/logs/6_final.log,BUILD_DIR=$(TOP_A1) BLOCK_VIEWS=$(SLICE_A1)/views)
$(TOP_A1)/6_final.def $(TOP_A1)/6_final.v $(TOP_A1)/6_final.spef: $(TOP_A1)/6_final.odb
	@test -f $@

# Four copies of the A1 slice's own layout go into the top's.
$(TOP_A1)/6_final.gds: $(TOP_A1)/6_final.def $(SLICE_A1)/6_final.gds $(SLICE_A1)/views/tve_slice.lef
	$(call stream,tve_top,$(TOP_A1),$(KIT_LEFS) $(SLICE_A1)/views/tve_slice.lef,$(KIT_GDS) $(SLICE_A1)/6_final.gds)

# Views for chip integration, made as A0's are, with the A1 slice's timing
a1-views-top: $(TOP_A1)/views/tve_top.lef $(TOP_A1)/views/tve_top_SS.lib \
	$(TOP_A1)/views/tve_top_TT.lib $(TOP_A1)/views/tve_top_FF.lib

$(TOP_A1)/views/tve_top.sdc: constraints/tve_top.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@
$(TOP_A1)/views/tve_top.lef: $(TOP_A1)/6_final.odb flow/stage/views.tcl
	$(call layout,tve_top,flow/stage/views.tcl,$(TOP_A1)/logs/7_views_LEF.log,BUILD_DIR=$(TOP_A1) VIEW=LEF)
$(TOP_A1)/views/tve_top_%.lib: $(TOP_A1)/6_final.odb $(TOP_A1)/views/tve_top.sdc $(SLICE_A1)/views/tve_slice_%.lib
	$(call layout,tve_top,flow/stage/views.tcl,$(TOP_A1)/logs/7_views_$*.log,BUILD_DIR=$(TOP_A1) BLOCK_VIEWS=$(SLICE_A1)/views VIEW=$*)

# ----------------------------------------------------------------------------
# Hand-off views and spare-cell map
# ----------------------------------------------------------------------------
$(call handoff_level,a1,tve_slice,$(SLICE_A1),)
$(call handoff_level,a1,tve_top,$(TOP_A1),$(SLICE_A1)/views)

# doc/spares/ holds one row per spare cell of each level, with its A1 use as
# the ECO log gives it. spare-map-check regenerates the map from the layouts
# and fails where it differs from the committed files.
.PHONY: spare-map spare-map-check

SPARE_COMMIT = $(shell git rev-parse --short=12 HEAD)$(if $(shell git status --porcelain -- rtl constraints flow tools eco),-modified)
SPARE_LEFS   := $(filter %_1x_220121a.lef,$(KIT_LEFS))
SPARE_INPUTS := $(SLICE)/6_final.def $(SLICE_A1)/6_final.def $(TOP)/6_final.def $(TOP_A1)/6_final.def \
	scripts/spare_map.py

# $(call spare_map,LEVEL,A0_DIR,A1_DIR,CHANGE[,--check])
spare_map = python3 scripts/spare_map.py --level $(1) --a0-def $(2)/6_final.def --a1-def $(3)/6_final.def \
	--eco-log $(3)/logs/6_1_patch.log --change $(4) $(addprefix --lef ,$(SPARE_LEFS)) \
	--commit $(SPARE_COMMIT) --out doc/spares/$(1).csv $(5)

spare-map: $(SPARE_INPUTS)
	@mkdir -p doc/spares
	$(call spare_map,tve_slice,$(SLICE),$(SLICE_A1),zero_write)
	$(call spare_map,tve_top,$(TOP),$(TOP_A1),stale_seen)

spare-map-check: $(SPARE_INPUTS)
	@status=0; \
	$(call spare_map,tve_slice,$(SLICE),$(SLICE_A1),zero_write,--check) || status=1; \
	$(call spare_map,tve_top,$(TOP),$(TOP_A1),stale_seen,--check) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
a1-check: a1-spares a1-layout-check layout-xor a1-timing

# Spare cells each change uses, against the limit of 30
a1-spares: $(SLICE_A1)/6_final.v $(TOP_A1)/6_final.v
	@mkdir -p $(A1_CHECK)
	python3 scripts/spare_use.py $(SLICE)/6_final.v $(SLICE_A1)/6_final.v > $(A1_CHECK)/spares_tve_slice.txt; \
		status=$$?; tail -2 $(A1_CHECK)/spares_tve_slice.txt; \
	python3 scripts/spare_use.py $(TOP)/6_final.v $(TOP_A1)/6_final.v > $(A1_CHECK)/spares_tve_top.txt || status=1; \
		tail -2 $(A1_CHECK)/spares_tve_top.txt; exit $$status

# Cells, fill, pins, supplies and every other net as A0 has them, and the
# slice's abstract unchanged; the GDS below V1 is compared by layout-xor.
a1-layout-check: $(SLICE_A1)/6_final.def $(TOP_A1)/6_final.def $(SLICE_A1)/views/tve_slice.lef
	@mkdir -p $(A1_CHECK)
	python3 scripts/a1_compare.py --a0-def $(SLICE)/6_final.def --a1-def $(SLICE_A1)/6_final.def \
		--nets $(SLICE_A1)/6_1_patch_nets.txt \
		--a0-lef $(SLICE)/views/tve_slice.lef --a1-lef $(SLICE_A1)/views/tve_slice.lef \
		> $(A1_CHECK)/layout_tve_slice.txt; \
		status=$$?; tail -1 $(A1_CHECK)/layout_tve_slice.txt; \
	python3 scripts/a1_compare.py --a0-def $(TOP)/6_final.def --a1-def $(TOP_A1)/6_final.def \
		--nets $(TOP_A1)/6_1_patch_nets.txt > $(A1_CHECK)/layout_tve_top.txt || status=1; \
		tail -1 $(A1_CHECK)/layout_tve_top.txt; exit $$status

# Setup and hold of A0 and A1 at SS and FF in both modes, on each level's
# netlist and extracted parasitics, the top with its stepping's slice views
A1_RUNS := $(foreach rev,a0 a1,$(foreach level,tve_slice tve_top,$(foreach corner,SS FF,\
	$(foreach mode,func shift,$(A1_CHECK)/timing/$(rev)_$(level)_$(corner)_$(mode).log))))

a1-timing: $(A1_CHECK)/timing.txt
	@cat $<

$(A1_CHECK)/timing.txt: $(A1_RUNS)
	for file in $^; do \
		grep '^A1_TIMING' $$file | sed "s/^A1_TIMING/$$(basename $$file | cut -d_ -f1)/"; \
	done > $@

define a1_timing_run
$(A1_CHECK)/timing/$(1)_$(2)_$(3)_$(4).log: $(5)/6_final.v $(5)/6_final.spef flow/stage/a1_timing.tcl \
	constraints/$(2).sdc $(if $(filter tve_top,$(2)),$(6)/tve_slice_$(3).lib)
	@mkdir -p $$(@D)
	BLOCK=$(2) CORNER=$(3) SIGNOFF_MODE=$(4) LAYOUT_DIR=$(5) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(if $(filter tve_top,$(2)),BLOCK_VIEWS=$(6)) \
		$(STA) -no_splash -exit flow/stage/a1_timing.tcl > $$@.out 2>&1 && mv $$@.out $$@ \
		|| { tail -5 $$@.out; exit 1; }
endef

$(foreach corner,SS FF,$(foreach mode,func shift,\
	$(eval $(call a1_timing_run,a0,tve_slice,$(corner),$(mode),$(SLICE),))\
	$(eval $(call a1_timing_run,a1,tve_slice,$(corner),$(mode),$(SLICE_A1),))\
	$(eval $(call a1_timing_run,a0,tve_top,$(corner),$(mode),$(TOP),$(SLICE)/views))\
	$(eval $(call a1_timing_run,a1,tve_top,$(corner),$(mode),$(TOP_A1),$(SLICE_A1)/views))))

# The DEF comparison against faulty copies of the A1 slice
a1-compare-test: $(SLICE_A1)/6_final.def
	tests/cases/a1_compare_bad/run.sh $(SLICE) $(SLICE_A1)
	tests/cases/spare_use_bad/run.sh

# ----------------------------------------------------------------------------
# Synthesis of the A1 RTL
# ----------------------------------------------------------------------------
# Each level's patched RTL is synthesized in the A1 tree by that tree's own
# script and settings. The netlist is the reference that sign-off proves A1's
# layout equal to, and no layout is built from it. The top reads the A1
# slice's timing view, as A0's top reads A0's.
.PHONY: a1-synth a1-synth-slice a1-synth-top

a1-synth: a1-synth-slice a1-synth-top
a1-synth-slice: $(SLICE_A1)/1_synth.v
a1-synth-top: $(TOP_A1)/1_synth.v

$(SLICE_A1)/1_synth.v: $(A1_DIR)/stamps/tree
	cd $(A1_TREE) && $(call synthesize,tve_slice,$(abspath $(SLICE_A1)))

$(TOP_A1)/1_synth.v: $(A1_DIR)/stamps/tree $(SLICE_A1)/views/tve_slice_SS.lib
	cd $(A1_TREE) && $(call synthesize,tve_top,$(abspath $(TOP_A1)),$(abspath $(SLICE_A1)/views/tve_slice_SS.lib))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Sign-off runs at the A1 tree's root, so that design, bench, model and test
# vectors are A1's. The tree's build folder links to each level that the
# configurations read and keeps the runs' reports. A link to the whole build
# folder would hold the tree itself. The lock is found beside the tree's
# folder as beside the repository, and --record writes the repository's run
# table.
A1_LINKED := kit tve_slice tve_top tve_slice_a1 tve_top_a1

.PHONY: a1-signoff-links signoff-a1

a1-signoff-links: $(A1_DIR)/stamps/links

$(A1_DIR)/stamps/links: $(A1_DIR)/stamps/tree
	mkdir -p $(A1_TREE)/build/signoff
	for name in $(A1_LINKED); do ln -sfn $(abspath $(BUILD))/$$name $(A1_TREE)/build/$$name; done
	ln -sfn $(CURDIR)/runs $(A1_TREE)/runs
	@for entry in $(abspath $(CURDIR)/..)/*; do \
		[ -d "$$entry/lock" ] && ln -sfn "$$entry" $(A1_DIR)/; \
	done; true
	touch $@

# The levels' runs are those of make signoff (ci.mk).
signoff-a1: memory-views a1-synth a1-slice a1-top a1-signoff-links
	$(MAKE) signoff-levels-a1; status=$$?; cat $(BUILD)/verdict_tve_slice_a1.txt $(BUILD)/verdict_tve_top_a1.txt; \
		test $$status -eq 0
