# ============================================================================
# flat_timing.tcl  Flat timing of the top with four slice copies
# ============================================================================

set platform     $::env(PLATFORM_DIR)
set corner       $::env(FLAT_CORNER)
set mode         $::env(FLAT_MODE)
set slice_v      $::env(FLAT_SLICE_NETLIST)
set top_v        $::env(FLAT_TOP_NETLIST)
set slice_spef   $::env(FLAT_SLICE_SPEF)
set top_spef     $::env(FLAT_TOP_SPEF)
set top_sdc      $::env(FLAT_SDC)
set propagate    $::env(FLAT_PROPAGATED)

# ----------------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------------
# openroad links only with a technology loaded; sta needs none.
if {[info exists ::env(FLAT_LEFS)]} {
    foreach lef $::env(FLAT_LEFS) {
        read_lef $lef
    }
}
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
    }
}
foreach memory {fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46} {
    read_liberty $platform/lib/NLDM/$memory.lib
}

# ----------------------------------------------------------------------------
# Both levels, linked flat
# ----------------------------------------------------------------------------
read_verilog $slice_v
read_verilog $top_v
link_design tve_top

foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    if {![llength [get_cells -quiet $slice/*]]} {
        error "flat: no cells under $slice"
    }
    read_spef -path $slice $slice_spef
}
read_spef $top_spef

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
# The port budgets take the mean clock arrival of the built trees, here of
# the top's and all four slices' registers together.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built $propagate
read_sdc $top_sdc
if {$propagate} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_delay -min_delay -violators
report_parasitic_annotation

# Every register's clock pin must be reached by a clock edge in both modes,
# also behind a clock gate. A register that no edge reaches is neither timed
# nor reported as unconstrained, and all_registers -clock still lists it.
set clock_pins [all_registers -edge_triggered -clock_pins]
set clocked 0
foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "-INF" && $arrival ne "INF"} {
        incr clocked
    }
}
puts [format "FLAT_REGISTERS %s %s registers %d clocked %d" $corner $mode [llength $clock_pins] $clocked]

set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns  [total_negative_slack -min]
puts [format "FLAT %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
    $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns]
