# ============================================================================
# Makefile  Synthesis and layout of both levels
# ============================================================================

THREADS      ?= 8
BUILD        := build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

all: handoff

.DELETE_ON_ERROR:
.PHONY: all FORCE model synth-slice synth-top floorplan-slice floorplan-top \
	place-slice place-top views-slice views-top cts-slice cts-top grt-slice grt-top \
	route-slice route-top eco-slice eco-top final-slice final-top gds-slice gds-top \
	handoff pictures

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds a hash of its prerequisites, and is rewritten only when that
# hash changes, so a stage is redone when an input's content changes and not
# when only its date does.
define stamp
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; fi
endef

COMMON_RTL := $(sort $(wildcard rtl/common/*.v rtl/mem/*.v))
SLICE_RTL  := $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.v))
TOP_RTL    := $(SLICE_RTL) $(sort $(wildcard rtl/top/*.v))
FLOW_LIB   := $(sort $(wildcard flow/common/*.tcl))

SLICE := $(BUILD)/tve_slice
TOP   := $(BUILD)/tve_top

# ----------------------------------------------------------------------------
# Layout streams and pictures
# ----------------------------------------------------------------------------
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach memory,fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46,$(PLATFORM_DIR)/lef/$(memory).lef)
KIT_GDS  := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The memories are abstracts with no layout of their own, so their cells
# may stay empty. The technology file names its LEFs by absolute path, since
# relative ones count from the DEF's folder and a miss only warns.
# $(call stream,BLOCK,DIR,LEFS,GDS)
stream = python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(2)/klayout.lyt \
		--lef-files $(abspath $(3)) --reference-dir $(abspath $(2)) > $(2)/logs/6_gds.log 2>&1 && \
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$(2)/6_final.def \
		-rd in_files="$(4)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
		-rd tech_file=$(2)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py >> $(2)/logs/6_gds.log 2>&1 \
	|| { rm -f $@; tail -20 $(2)/logs/6_gds.log; exit 1; }

# The level is drawn at several times the size given and then reduced by
# averaging, since the viewer leaves out cells smaller than a pixel.
# $(call picture,DEF,PNG,SIZE_PX,BLOCK_LEFS)
picture = mkdir -p $(BUILD)/pictures && rm -f $(BUILD)/pictures/$(notdir $(2:.png=_full.png)) && \
	QT_QPA_PLATFORM=offscreen DEF=$(1) IMAGE=$(BUILD)/pictures/$(notdir $(2:.png=_full.png)) SIZE=$(3) \
		LEFS="$(KIT_LEFS) $(4)" openroad -no_splash -exit flow/picture.tcl \
		> $(BUILD)/pictures/$(notdir $(2:.png=.log)) 2>&1 && \
	magick $(BUILD)/pictures/$(notdir $(2:.png=_full.png)) -scale $(3)x$(3) \
		-set comment "Drawn by flow/picture.tcl from $(1) (make pictures)" \
		-define png:exclude-chunks=date,time,bKGD,pHYs $(2) \
	|| { rm -f $(2); tail -20 $(BUILD)/pictures/$(notdir $(2:.png=.log)); exit 1; }

# ----------------------------------------------------------------------------
# tve_slice
# ----------------------------------------------------------------------------
synth-slice: $(SLICE)/1_synth.v
floorplan-slice: $(SLICE)/2_floorplan.odb
place-slice: $(SLICE)/3_place.odb
cts-slice: $(SLICE)/4_cts.odb
grt-slice: $(SLICE)/5_1_grt.odb
route-slice: $(SLICE)/5_2_route.odb
eco-slice: $(SLICE)/5_3_eco.odb
final-slice: $(SLICE)/6_final.odb
gds-slice: $(SLICE)/6_final.gds
views-slice: $(SLICE)/views/tve_slice.lef $(SLICE)/views/tve_slice_SS.lib \
	$(SLICE)/views/tve_slice_TT.lib $(SLICE)/views/tve_slice_FF.lib

$(SLICE)/stamps/synth: $(SLICE_RTL) constraints/tve_slice.sdc tools/synth.tcl FORCE
	$(stamp)
$(SLICE)/1_synth.v: $(SLICE)/stamps/synth
	$(call synthesize,tve_slice,$(SLICE))

$(SLICE)/stamps/floorplan: $(SLICE)/1_synth.v constraints/tve_slice.sdc $(FLOW_LIB) \
	flow/stage/floorplan.tcl flow/tve_slice/setup.tcl flow/tve_slice/floorplan.tcl FORCE
	$(stamp)
$(SLICE)/2_floorplan.odb: $(SLICE)/stamps/floorplan
	$(call layout,tve_slice,flow/stage/floorplan.tcl,$(SLICE)/logs/2_floorplan.log)

$(SLICE)/stamps/place: $(SLICE)/2_floorplan.odb constraints/tve_slice.sdc $(FLOW_LIB) \
	flow/stage/place.tcl flow/tve_slice/setup.tcl FORCE
	$(stamp)
$(SLICE)/3_place.odb: $(SLICE)/stamps/place
	$(call layout,tve_slice,flow/stage/place.tcl,$(SLICE)/logs/3_place.log)

$(SLICE)/stamps/cts: $(SLICE)/3_place.odb constraints/tve_slice.sdc $(FLOW_LIB) \
	flow/stage/clock.tcl flow/tve_slice/setup.tcl flow/tve_slice/clock.tcl FORCE
	$(stamp)
$(SLICE)/4_cts.odb: $(SLICE)/stamps/cts
	$(call layout,tve_slice,flow/stage/clock.tcl,$(SLICE)/logs/4_cts.log)

$(SLICE)/stamps/grt: $(SLICE)/4_cts.odb constraints/tve_slice.sdc $(FLOW_LIB) \
	flow/stage/global_route.tcl flow/tve_slice/setup.tcl FORCE
	$(stamp)
$(SLICE)/5_1_grt.odb: $(SLICE)/stamps/grt
	$(call layout,tve_slice,flow/stage/global_route.tcl,$(SLICE)/logs/5_1_grt.log)

$(SLICE)/stamps/route: $(SLICE)/5_1_grt.odb constraints/tve_slice.sdc $(FLOW_LIB) \
	flow/stage/route.tcl flow/tve_slice/setup.tcl FORCE
	$(stamp)
$(SLICE)/5_2_route.odb: $(SLICE)/stamps/route
	$(call layout,tve_slice,flow/stage/route.tcl,$(SLICE)/logs/5_2_route.log)

$(SLICE)/stamps/eco: $(SLICE)/5_2_route.odb constraints/tve_slice.sdc $(FLOW_LIB) \
	flow/stage/eco.tcl flow/tve_slice/setup.tcl flow/tve_slice/eco.tcl FORCE
	$(stamp)
$(SLICE)/5_3_eco.odb: $(SLICE)/stamps/eco
	$(call layout,tve_slice,flow/stage/eco.tcl,$(SLICE)/logs/5_3_eco.log)

$(SLICE)/stamps/final: $(SLICE)/5_3_eco.odb constraints/tve_slice.sdc $(FLOW_LIB) \
	flow/stage/final.tcl flow/tve_slice/setup.tcl FORCE
	$(stamp)
$(SLICE)/6_final.odb: $(SLICE)/stamps/final
	$(call layout,tve_slice,flow/stage/final.tcl,$(SLICE)/logs/6_final.log)
$(SLICE)/6_final.def $(SLICE)/6_final.v $(SLICE)/6_final.spef $(SLICE)/6_final.sdc: $(SLICE)/6_final.odb
	@test -f $@

$(SLICE)/6_final.gds: $(SLICE)/6_final.def
	$(call stream,tve_slice,$(SLICE),$(KIT_LEFS),$(KIT_GDS))

# Views of the routed slice for the top, one session a corner, from the
# constraints without their driving cells
$(SLICE)/views/tve_slice.sdc: constraints/tve_slice.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@
$(SLICE)/stamps/views: $(SLICE)/6_final.odb $(SLICE)/views/tve_slice.sdc $(FLOW_LIB) \
	flow/stage/views.tcl flow/tve_slice/setup.tcl FORCE
	$(stamp)
$(SLICE)/views/tve_slice.lef: $(SLICE)/stamps/views
	$(call layout,tve_slice,flow/stage/views.tcl,$(SLICE)/logs/7_views_LEF.log,VIEW=LEF)
$(SLICE)/views/tve_slice_%.lib: $(SLICE)/stamps/views
	$(call layout,tve_slice,flow/stage/views.tcl,$(SLICE)/logs/7_views_$*.log,VIEW=$*)

# ----------------------------------------------------------------------------
# tve_top
# ----------------------------------------------------------------------------
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb
cts-top: $(TOP)/4_cts.odb
grt-top: $(TOP)/5_1_grt.odb
route-top: $(TOP)/5_2_route.odb
eco-top: $(TOP)/5_3_eco.odb
final-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds

$(TOP)/stamps/synth: $(TOP_RTL) constraints/tve_top.sdc tools/synth.tcl $(SLICE)/views/tve_slice_SS.lib FORCE
	$(stamp)
$(TOP)/1_synth.v: $(TOP)/stamps/synth
	$(call synthesize,tve_top,$(TOP),$(SLICE)/views/tve_slice_SS.lib)

$(TOP)/stamps/floorplan: $(TOP)/1_synth.v constraints/tve_top.sdc $(FLOW_LIB) \
	$(SLICE)/views/tve_slice.lef $(SLICE)/views/tve_slice_SS.lib \
	flow/stage/floorplan.tcl flow/tve_top/setup.tcl flow/tve_top/floorplan.tcl FORCE
	$(stamp)
$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	$(call layout,tve_top,flow/stage/floorplan.tcl,$(TOP)/logs/2_floorplan.log)

$(TOP)/stamps/place: $(TOP)/2_floorplan.odb constraints/tve_top.sdc $(FLOW_LIB) \
	flow/stage/place.tcl flow/tve_top/setup.tcl FORCE
	$(stamp)
$(TOP)/3_place.odb: $(TOP)/stamps/place
	$(call layout,tve_top,flow/stage/place.tcl,$(TOP)/logs/3_place.log)

$(TOP)/stamps/cts: $(TOP)/3_place.odb constraints/tve_top.sdc $(FLOW_LIB) \
	$(SLICE)/views/tve_slice_SS.lib $(SLICE)/views/tve_slice_FF.lib \
	flow/stage/clock.tcl flow/tve_top/setup.tcl flow/tve_top/clock.tcl FORCE
	$(stamp)
$(TOP)/4_cts.odb: $(TOP)/stamps/cts
	$(call layout,tve_top,flow/stage/clock.tcl,$(TOP)/logs/4_cts.log)

TOP_VIEWS := $(SLICE)/views/tve_slice_SS.lib $(SLICE)/views/tve_slice_FF.lib

$(TOP)/stamps/grt: $(TOP)/4_cts.odb constraints/tve_top.sdc $(FLOW_LIB) $(TOP_VIEWS) \
	flow/stage/global_route.tcl flow/tve_top/setup.tcl FORCE
	$(stamp)
$(TOP)/5_1_grt.odb: $(TOP)/stamps/grt
	$(call layout,tve_top,flow/stage/global_route.tcl,$(TOP)/logs/5_1_grt.log)

$(TOP)/stamps/route: $(TOP)/5_1_grt.odb constraints/tve_top.sdc $(FLOW_LIB) $(TOP_VIEWS) \
	flow/stage/route.tcl flow/tve_top/setup.tcl FORCE
	$(stamp)
$(TOP)/5_2_route.odb: $(TOP)/stamps/route
	$(call layout,tve_top,flow/stage/route.tcl,$(TOP)/logs/5_2_route.log)

$(TOP)/stamps/eco: $(TOP)/5_2_route.odb constraints/tve_top.sdc $(FLOW_LIB) $(TOP_VIEWS) \
	flow/stage/eco.tcl flow/tve_top/setup.tcl flow/tve_top/eco.tcl FORCE
	$(stamp)
$(TOP)/5_3_eco.odb: $(TOP)/stamps/eco
	$(call layout,tve_top,flow/stage/eco.tcl,$(TOP)/logs/5_3_eco.log)

$(TOP)/stamps/final: $(TOP)/5_3_eco.odb constraints/tve_top.sdc $(FLOW_LIB) $(TOP_VIEWS) \
	flow/stage/final.tcl flow/tve_top/setup.tcl FORCE
	$(stamp)
$(TOP)/6_final.odb: $(TOP)/stamps/final
	$(call layout,tve_top,flow/stage/final.tcl,$(TOP)/logs/6_final.log)
$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef $(TOP)/6_final.sdc: $(TOP)/6_final.odb
	@test -f $@

# Four copies of the slice's own layout go into the top's.
$(TOP)/6_final.gds: $(TOP)/6_final.def $(SLICE)/6_final.gds $(SLICE)/views/tve_slice.lef
	$(call stream,tve_top,$(TOP),$(KIT_LEFS) $(SLICE)/views/tve_slice.lef,$(KIT_GDS) $(SLICE)/6_final.gds)

# Views of the routed top for chip integration, made as the slice's are
views-top: $(TOP)/views/tve_top.lef $(TOP)/views/tve_top_SS.lib \
	$(TOP)/views/tve_top_TT.lib $(TOP)/views/tve_top_FF.lib

$(TOP)/views/tve_top.sdc: constraints/tve_top.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@
$(TOP)/stamps/views: $(TOP)/6_final.odb $(TOP)/views/tve_top.sdc $(FLOW_LIB) \
	flow/stage/views.tcl flow/tve_top/setup.tcl FORCE
	$(stamp)
$(TOP)/views/tve_top.lef: $(TOP)/stamps/views
	$(call layout,tve_top,flow/stage/views.tcl,$(TOP)/logs/7_views_LEF.log,VIEW=LEF)
$(TOP)/views/tve_top_%.lib: $(TOP)/stamps/views
	$(call layout,tve_top,flow/stage/views.tcl,$(TOP)/logs/7_views_$*.log,VIEW=$*)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
HANDOFF := $(BUILD)/handoff
HANDOFF_FILES := \
	$(HANDOFF)/tve_slice.gds $(HANDOFF)/tve_slice.lef $(HANDOFF)/tve_slice_SS.lib \
	$(HANDOFF)/tve_slice_TT.lib $(HANDOFF)/tve_slice_FF.lib $(HANDOFF)/tve_slice.v \
	$(HANDOFF)/tve_slice.spef $(HANDOFF)/tve_slice.sdc \
	$(HANDOFF)/tve_top.gds $(HANDOFF)/tve_top.v $(HANDOFF)/tve_top.spef $(HANDOFF)/tve_top.sdc \
	$(HANDOFF)/tve_top.lef $(HANDOFF)/tve_top_SS.lib $(HANDOFF)/tve_top_TT.lib $(HANDOFF)/tve_top_FF.lib

handoff: $(HANDOFF_FILES)

$(HANDOFF)/%.gds: $(BUILD)/%/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/%.v: $(BUILD)/%/6_final.v
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/%.spef: $(BUILD)/%/6_final.spef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/tve_slice.lef: $(SLICE)/views/tve_slice.lef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/tve_slice_%.lib: $(SLICE)/views/tve_slice_%.lib
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/tve_top.lef: $(TOP)/views/tve_top.lef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/tve_top_%.lib: $(TOP)/views/tve_top_%.lib
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
pictures: doc/images/tve_slice.png doc/images/tve_top.png

doc/images/tve_slice.png: $(SLICE)/6_final.def flow/picture.tcl
	@mkdir -p $(@D)
	$(call picture,$<,$@,800,,)
doc/images/tve_top.png: $(TOP)/6_final.def $(SLICE)/views/tve_slice.lef flow/picture.tcl
	@mkdir -p $(@D)
	$(call picture,$<,$@,800,$(SLICE)/views/tve_slice.lef)

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------
# Outside CI: needs the rumur package
model:
	bash model/murphi/run_models.sh $(BUILD)/model --faults

include scripts/checks.mk
include tools/equivalence.mk
include scripts/xor.mk
include eco/tree.mk
include eco/eco.mk
include ci.mk
