# ============================================================================
# estimate_parasitics.tcl  Netlist and estimated SPEF of a placed level
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set def_file  $::env(ESTIMATE_DEF)
set out_dir   $::env(ESTIMATE_OUT)
set block_lef $::env(ESTIMATE_BLOCK_LEF)
set block_lib $::env(ESTIMATE_BLOCK_LIB)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46} {
    read_lef $platform/lef/$memory.lef
}
if {$block_lef ne ""} {
    read_lef $block_lef
}
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]] 0]
    }
}
if {$block_lib ne ""} {
    read_liberty $block_lib
}
foreach memory {fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46} {
    read_liberty $platform/lib/NLDM/$memory.lib
}

# ----------------------------------------------------------------------------
# Layout and wires
# ----------------------------------------------------------------------------
read_def $def_file
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Wires are estimated from placement, with the kit's per-layer values.
estimate_parasitics -placement -spef_file $out_dir/estimated.spef
write_verilog $out_dir/netlist.v
puts "estimate: [llength [get_nets *]] nets written"
