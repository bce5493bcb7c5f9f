# ============================================================================
# final.tcl  Final stage: fill, supplies, netlist, parasitics
# ============================================================================

set block_name $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set root [file dirname $flow_dir]
foreach script [lsort [glob $flow_dir/common/*.tcl]] {
    source $script
}
source $flow_dir/$block_name/setup.tcl

read_kit_corners {SS FF} $block_libs
read_db $build_dir/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $root/constraints/$block_name.sdc
set_propagated_clock [all_clocks]
set_kit_wires

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
# Plain fillers only, in every gap of every row; the taps stay. Decaps carry
# metal that can break spacing to wires routed before them.
filler_placement $filler_cells
global_connect
check_placement

set markers [route_markers $build_dir/reports/6_final_markers.rpt]
set opens [check_wiring]
puts "final: $markers router markers, $opens wiring faults"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 6_final
write_verilog -remove_cells $filler_cells $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
write_sdc $build_dir/6_final.sdc

# The timer reads the extraction for timing, grounded couplings included;
# the hand-off SPEF keeps the couplings as such.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
report_stage 6_final
report_port_registers 6_final
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
set out [open $build_dir/reports/6_final.txt a]
puts $out "router_markers $markers"
puts $out "wiring_faults $opens"
close $out
