# ============================================================================
# a1_timing.tcl  Slack of one stepping, corner and mode
# ============================================================================

set block_name $::env(BLOCK)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set layout $::env(LAYOUT_DIR)
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set root [file dirname $flow_dir]
source $flow_dir/common/kit.tcl

# The slice's views of the stepping at hand, for the top
set block_libs {}
if {[info exists ::env(BLOCK_VIEWS)]} {
    set block_libs [list $::env(BLOCK_VIEWS)/tve_slice_CORNER.lib]
}
read_kit_timing $corner $block_libs
read_verilog $layout/6_final.v
link_design $block_name

# The port budgets in the SDC follow the built tree's arrivals, so the
# parasitics come first and the tree counts as built.
read_spef $layout/6_final.spef
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $root/constraints/$block_name.sdc
set_propagated_clock [all_clocks]

# A clock gate whose SE is held at 1, as in shift, passes no edge in the
# timer, although its clock arc does not depend on SE.
foreach instance [get_cells -hierarchical *] {
    if {![get_property $instance is_clock_gate]} continue
    set enable [get_pins -quiet [get_full_name $instance]/SE]
    if {[llength $enable]} {
        set_case_analysis 0 $enable
    }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
proc slack_text {value} {
    if {abs($value) > 1e20} {
        return none
    }
    return [format %.1f $value]
}

# Worst slack through the nets of the change, which A0 does not have
set patch [get_nets -quiet a1_*]
set patch_setup none
set patch_hold none
if {[llength $patch]} {
    foreach side {max min} {
        set paths [find_timing_paths -through $patch -path_delay $side -group_path_count 1]
        set worst 1e30
        foreach path $paths {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
        set patch_[expr {$side eq "max" ? "setup" : "hold"}] [slack_text $worst]
    }
}

puts [format "A1_TIMING %-9s %-4s %-5s setup %8s tns %9s hold %8s patch_setup %8s patch_hold %8s" \
    $block_name $corner $mode [slack_text [worst_slack -max]] [format %.1f [total_negative_slack -max]] \
    [slack_text [worst_slack -min]] $patch_setup $patch_hold]
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
if {[llength $patch]} {
    report_checks -through $patch -path_delay max -digits 1
    report_checks -through $patch -path_delay min -digits 1
}
