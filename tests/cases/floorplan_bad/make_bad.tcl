# ============================================================================
# make_bad.tcl  One broken copy of a good placed DEF
# ============================================================================

set kind     $::env(BAD_KIND)
set level    $::env(BAD_LEVEL)
set good_def $::env(BAD_GOOD_DEF)
set bad_def  $::env(BAD_DEF)

foreach lef $::env(BAD_LEFS) {
    read_lef $lef
}
read_def $good_def
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc first_inst {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "make_bad: no instance of $pattern"
}

switch $kind {
    macro_flip {
        # A round-key memory, or a slice at the top, turned to face away
        set inst [first_inst [expr {$level eq "tve_slice" ? "fakeram7_256x32" : "tve_slice"}]]
        set flipped [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setOrient $flipped
        $inst setPlacementStatus $status
        puts "make_bad: [$inst getName] turned to $flipped"
    }
    macro_loose {
        set inst [first_inst fakeregfile_128x64]
        $inst setPlacementStatus PLACED
        puts "make_bad: [$inst getName] left PLACED"
    }
    pin_side {
        # A south pin at the slice, or a request pin at the top, moved to
        # the middle of the north edge
        set name [expr {$level eq "tve_slice" ? "core_rst_n" : "req_valid"}]
        set bterm [$block findBTerm $name]
        set bpin [lindex [$bterm getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        set size [expr {min([$box getDX], [$box getDY])}]
        set x [expr {([$die xMin] + [$die xMax]) / 2}]
        set y [$die yMax]
        odb::dbBPin_destroy $bpin
        set moved [odb::dbBPin_create $bterm]
        odb::dbBox_create $moved $layer $x [expr {$y - 2 * $size}] [expr {$x + $size}] $y
        $moved setPlacementStatus PLACED
        puts "make_bad: $name moved to the north edge"
    }
    keepout_cell {
        # A placed cell moved into the middle of the fuse keep-out
        set inst [first_inst NAND2*]
        set x [expr {[$die xMin] + int(0.9 * [$die dx])}]
        set y [expr {[$die yMin] + int(0.8 * [$die dy])}]
        $inst setLocation $x $y
        puts "make_bad: [$inst getName] moved into the keep-out"
    }
    keepout_row {
        # A row in the keep-out with no placement blockage over it
        foreach blockage [$block getBlockages] {
            odb::dbBlockage_destroy $blockage
        }
        set row [lindex [$block getRows] 0]
        set site [$row getSite]
        set x [expr {[$die xMin] + int(0.85 * [$die dx])}]
        set y [expr {[$die yMin] + [$site getHeight] * int(0.8 * [$die dy] / [$site getHeight])}]
        odb::dbRow_create $block fuse_row $site $x $y R0 HORIZONTAL 100 [$site getWidth]
        puts "make_bad: row of 100 sites added in the keep-out"
    }
    chain_break {
        # One flop in the middle of the first chain loses its scan input
        set flops {}
        foreach inst [$block getInsts] {
            set si [$inst findITerm SI]
            if {$si ne "NULL" && [$si getNet] ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
                lappend flops $inst
            }
        }
        set inst [lindex $flops [expr {[llength $flops] / 2}]]
        [$inst findITerm SI] disconnect
        puts "make_bad: [$inst getName] scan input opened"
    }
    default {
        error "make_bad: unknown kind $kind"
    }
}

write_def $bad_def
