# ============================================================================
# synth.tcl  Synthesis of one level at the slow corner
# ============================================================================
# gatesyn tools/synth.tcl BLOCK OUT_DIR [SLICE_VIEW.lib]

lassign $argv block out_dir slice_view
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir/reports
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT is the base flavour and comes first, since the first file sets the
# units (ps, fF). The memories' views are in ns and pF and come last.
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    }
}
if {$slice_view ne ""} {
    read_liberty $slice_view
}
foreach memory {fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46} {
    read_liberty $lib_dir/$memory.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46} {
    read_lef $platform/lef/$memory.lef
}

# Every flop must have a scan twin (SDFH, SDFL) for the swap after the
# floorplan, so DFFHQx4, DFFLQx4, the set/reset flop and latches are barred.
# The small and fractional drives are barred as in the platform, for routing,
# and the clock inverters are kept for the clock trees.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* CKINVDC*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set sources [concat [glob $root/rtl/common/*.v] [glob $root/rtl/mem/*.v]]
switch -- $block {
    tve_slice {
        lappend sources {*}[glob $root/rtl/slice/*.v]
    }
    tve_top {
        lappend sources {*}[glob $root/rtl/top/*.v] $root/rtl/slice/tve_slice.v
        read_rtl -blackbox tve_slice
    }
    default {
        error "synth.tcl: unknown level $block"
    }
}
read_rtl -top $block {*}[lsort $sources]

# Registers keep their source names and are never merged, so the register
# check of sign-off and the equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $root/constraints/$block.sdc

# Spare cells have open outputs and would be swept without this.
set spares [get_cells -quiet -hierarchical *u_spare*]
if {[llength $spares]} {
    set_dont_touch $spares
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -effort medium -stages $out_dir/synth_stages

report_results > $out_dir/reports/synth_results.txt
report_cell_usage > $out_dir/reports/synth_cells.txt
report_estimate > $out_dir/reports/synth_estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/reports/synth_paths.txt
report_wns > $out_dir/reports/synth_wns.txt
report_tns > $out_dir/reports/synth_tns.txt
write_netlist $out_dir/1_synth.v
