# ============================================================================
# Makefile  Synthesis and layout of both levels
# ============================================================================

THREADS      ?= 8
BUILD        := build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

all: place-top

.DELETE_ON_ERROR:
.PHONY: all FORCE model synth-slice synth-top floorplan-slice floorplan-top \
	place-slice place-top views-slice cts-slice cts-top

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
# tve_slice
# ----------------------------------------------------------------------------
synth-slice: $(SLICE)/1_synth.v
floorplan-slice: $(SLICE)/2_floorplan.odb
place-slice: $(SLICE)/3_place.odb
cts-slice: $(SLICE)/4_cts.odb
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

# Views of the slice behind its clock tree for the top, one session a
# corner, from the constraints without their driving cells
$(SLICE)/views/tve_slice.sdc: constraints/tve_slice.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@
$(SLICE)/stamps/views: $(SLICE)/4_cts.odb $(SLICE)/views/tve_slice.sdc $(FLOW_LIB) \
	flow/stage/views.tcl flow/tve_slice/setup.tcl FORCE
	$(stamp)
$(SLICE)/views/tve_slice.lef: $(SLICE)/stamps/views
	$(call layout,tve_slice,flow/stage/views.tcl,$(SLICE)/logs/4_views_LEF.log,VIEW=LEF)
$(SLICE)/views/tve_slice_%.lib: $(SLICE)/stamps/views
	$(call layout,tve_slice,flow/stage/views.tcl,$(SLICE)/logs/4_views_$*.log,VIEW=$*)

# ----------------------------------------------------------------------------
# tve_top
# ----------------------------------------------------------------------------
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb
cts-top: $(TOP)/4_cts.odb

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

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------
model:
	@test -f model/murphi/run_models.sh || { echo "model/murphi/run_models.sh is missing"; exit 1; }
	sh model/murphi/run_models.sh
