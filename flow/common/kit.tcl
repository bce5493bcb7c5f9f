# ============================================================================
# kit.tcl  Kit views, Liberty by corner and wire values
# ============================================================================

set kit_dir $::env(PLATFORM_DIR)
set kit_flavours {L R SL}
set kit_memories {fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46}

# Cell and memory abstracts, plus the views of hardened blocks
proc read_kit_views {{block_lefs {}}} {
    global kit_dir kit_flavours kit_memories
    read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $kit_flavours {
        read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach memory $kit_memories {
        read_lef $kit_dir/lef/$memory.lef
    }
    foreach lef $block_lefs {
        read_lef $lef
    }
}

# Liberty of one corner (SS, TT or FF), cells first for the units. Block
# views are named with CORNER in place of the corner.
proc read_kit_timing {corner {block_libs {}}} {
    global kit_dir kit_flavours kit_memories
    foreach vt $kit_flavours {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set files [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]]
            read_liberty [lindex $files 0]
        }
    }
    foreach lib $block_libs {
        read_liberty [string map [list CORNER $corner] $lib]
    }
    foreach memory $kit_memories {
        read_liberty $kit_dir/lib/NLDM/$memory.lib
    }
}

# Slow and fast corners together, for repair of setup and hold at once
proc read_kit_corners {corners {block_libs {}}} {
    global kit_dir kit_flavours kit_memories
    define_corners {*}$corners
    foreach corner $corners {
        foreach vt $kit_flavours {
            foreach group {AO INVBUF OA SIMPLE SEQ} {
                set files [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]]
                read_liberty -corner $corner [lindex $files 0]
            }
        }
        foreach lib $block_libs {
            read_liberty -corner $corner [string map [list CORNER $corner] $lib]
        }
        foreach memory $kit_memories {
            read_liberty -corner $corner $kit_dir/lib/NLDM/$memory.lib
        }
    }
}

# Wire values, with the clock on M5 as the tree is built there
proc set_kit_wires {} {
    global kit_dir
    source $kit_dir/setRC.tcl
    set_wire_rc -clock -layer M5

    # The kit gives M8 and M9 no resistance, which stops the drop analysis
    # of the top's feed straps; these are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Plain fillers of every flavour, since a gap takes the implant of its row
set filler_cells {}
foreach vt $kit_flavours {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# The kit has no antenna rules and no diode cell, so any repair is by metal
# bridges alone.
proc repair_kit_antennas {} {
    if {[check_antennas] > 0} {
        repair_antennas -jumper_only -ratio_margin 30
        check_antennas
    }
}

# Share of each routing layer's tracks that global routing holds back for
# the detailed router
proc set_routing_adjustments {} {
    global top_routing_layer route_adjustment
    set_global_routing_layer_adjustment M2-$top_routing_layer $route_adjustment
}

# Cells that synthesis bars also stay out of repair. The clock inverters
# (CKINVDC) and gates belong to the clock trees alone, which are built from
# the buffers named there, so data repair may not use them.
proc set_kit_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* ICG* CKINVDC*}
}
