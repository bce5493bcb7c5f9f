# ============================================================================
# handoff_sdc.tcl  Constraints of one mode, resolved on the routed level
# ============================================================================

set block_name $::env(BLOCK)
set mode $::env(SIGNOFF_MODE)
set layout $::env(LAYOUT_DIR)
set out $::env(OUT)
set rule $::env(RULE)
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set root [file dirname $flow_dir]
source $flow_dir/common/kit.tcl

# The slice's views of the stepping at hand, for the top
set block_libs {}
if {[info exists ::env(BLOCK_VIEWS)]} {
    set block_libs [list $::env(BLOCK_VIEWS)/tve_slice_CORNER.lib]
}

# All three corners are loaded, so that each port budget counts from the
# one register nearest the mean clock arrival at every corner. A session
# with one corner loaded can pick a different register near it.
read_kit_corners {SS TT FF} $block_libs
read_verilog $layout/6_final.v
link_design $block_name
read_spef $layout/6_final.spef
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $root/constraints/$block_name.sdc

# ----------------------------------------------------------------------------
# Resolved text
# ----------------------------------------------------------------------------
write_sdc -no_timestamp -digits 3 $out.body
set body [open $out.body]
set text [read $body]
close $body
file delete $out.body

# Each corner's libraries repeat the memory derates, so repeats are dropped.
set seen {}
set lines {}
foreach line [split $text \n] {
    if {[string match set_timing_derate* $line]} {
        if {[dict exists $seen $line]} continue
        dict set seen $line 1
    }
    lappend lines $line
}

set file [open $out w]
puts $file "# [string repeat = 76]"
puts $file "# [file tail $out]  $block_name constraints, $mode mode, generated"
puts $file "# [string repeat = 76]"
puts $file "# Written by flow/stage/handoff_sdc.tcl (make $rule) from"
puts $file "# constraints/$block_name.sdc on the routed netlist of [file tail $layout]."
puts $file "# Port budgets count from the named reference pin, and clocks are propagated."
puts $file "# Times in ps, capacitances in fF."
puts $file ""
puts -nonewline $file [join $lines \n]
close $file
