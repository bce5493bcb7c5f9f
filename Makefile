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
	flow/stage/eco.tcl flow/stage/rcx.tcl flow/tve_top/setup.tcl flow/tve_top/eco.tcl FORCE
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
# Each stepping's views go to a folder of their own, with a manifest that
# is written only when every view is there and reads as its kind.
HANDOFF       := $(BUILD)/handoff
HANDOFF_VIEWS := .gds .lef _SS.lib _TT.lib _FF.lib .v .spef _func.sdc _shift.sdc
handoff_files = $(foreach level,tve_slice tve_top,$(addprefix $(HANDOFF)/$(1)/$(level),$(HANDOFF_VIEWS)))

.PHONY: handoff-a0 handoff-a1 spare-map-test

handoff: handoff-a0 handoff-a1
handoff-a0: $(HANDOFF)/a0/MANIFEST.txt
handoff-a1: $(HANDOFF)/a1/MANIFEST.txt

$(HANDOFF)/a0/MANIFEST.txt: $(call handoff_files,a0) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --target handoff-a0 --out $@ $(call handoff_files,a0)
$(HANDOFF)/a1/MANIFEST.txt: $(call handoff_files,a1) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --target handoff-a1 --out $@ $(call handoff_files,a1)

# Layout, netlist, parasitics and views are copied from the level's build
# folder. The SDC of each mode is the level's constraints resolved on its
# routed netlist, so that it reads without the mode variable or the port
# budget procedures. The top's reads the slice views of its own stepping.
# $(call handoff_copy,TARGET,SOURCE)
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# $(call handoff_sdc,STEPPING,LEVEL,MODE,LAYOUT_DIR,SLICE_VIEWS)
define handoff_sdc
$(HANDOFF)/$(1)/$(2)_$(3).sdc: $(4)/6_final.v $(4)/6_final.spef constraints/$(2).sdc \
	flow/stage/handoff_sdc.tcl $(if $(5),$(foreach corner,SS TT FF,$(5)/tve_slice_$(corner).lib))
	@mkdir -p $$(@D) $(HANDOFF)/logs
	BLOCK=$(2) SIGNOFF_MODE=$(3) LAYOUT_DIR=$(4) OUT=$$@ RULE=handoff-$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(if $(5),BLOCK_VIEWS=$(5)) $$(STA) -no_splash -exit flow/stage/handoff_sdc.tcl \
		> $(HANDOFF)/logs/$(1)_$(2)_$(3).log 2>&1 \
		|| { rm -f $$@; tail -5 $(HANDOFF)/logs/$(1)_$(2)_$(3).log; exit 1; }
endef

# $(call handoff_level,STEPPING,LEVEL,LAYOUT_DIR,SLICE_VIEWS)
handoff_level = \
	$(eval $(call handoff_copy,$(HANDOFF)/$(1)/$(2).gds,$(3)/6_final.gds)) \
	$(eval $(call handoff_copy,$(HANDOFF)/$(1)/$(2).v,$(3)/6_final.v)) \
	$(eval $(call handoff_copy,$(HANDOFF)/$(1)/$(2).spef,$(3)/6_final.spef)) \
	$(eval $(call handoff_copy,$(HANDOFF)/$(1)/$(2).lef,$(3)/views/$(2).lef)) \
	$(foreach corner,SS TT FF,$(eval $(call handoff_copy,$(HANDOFF)/$(1)/$(2)_$(corner).lib,$(3)/views/$(2)_$(corner).lib))) \
	$(foreach mode,func shift,$(eval $(call handoff_sdc,$(1),$(2),$(mode),$(3),$(4))))

$(call handoff_level,a0,tve_slice,$(SLICE),)
$(call handoff_level,a0,tve_top,$(TOP),$(SLICE)/views)

# The map's and the manifest's own tests on small faulty inputs
spare-map-test:
	tests/cases/spare_map_bad/run.sh
	tests/cases/handoff_manifest_bad/run.sh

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
