# ============================================================================
# tools.mk  Tool commands for synthesis and layout
# ============================================================================

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,BLOCK,OUT_DIR[,BLOCK_VIEW_LIB])
synthesize = mkdir -p $(2)/logs && \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	$(SYNTH_TOOL) --run-record $(2)/logs/1_synth.json tools/synth.tcl $(1) $(2) $(3) \
	> $(2)/logs/1_synth.log 2>&1 || { tail -20 $(2)/logs/1_synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call layout,BLOCK,SCRIPT,LOG[,EXTRA_ENV])
layout = mkdir -p $(BUILD)/$(1)/logs && \
	BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) $(4) \
	$(PNR_TOOL) -threads $(THREADS) -no_splash -exit -log $(3) $(2) \
	> $(3).out 2>&1 || { tail -30 $(3).out; exit 1; }

