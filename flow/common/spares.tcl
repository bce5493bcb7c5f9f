# ============================================================================
# spares.tcl  Spare groups on a regular grid
# ============================================================================

# Spare instances by group, the group being the name up to the cell's own
proc spare_groups {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match *u_spare* $name]} {
            dict lappend groups [string range $name 0 [string last . $name]-1] $inst
        }
    }
    return $groups
}

# Grid points in bands pitch um apart, spread evenly along the rows that
# each band meets, less placement blockages, so that no point where a cell
# can stand is farther than pitch / sqrt(2) from one. Bands are spread over
# each of the level's spare regions (y ranges in um) in turn, since a band
# centred on a macro's edge finds no row there and leaves the rows below it
# uncovered.
proc spare_sites {pitch} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set step [expr {round($pitch * $unit)}]

    set regions [list [list [$core yMin] [$core yMax]]]
    if {[info procs ::spare_regions] ne ""} {
        set regions [lmap range [::spare_regions] {
            lmap edge $range {expr {round($edge * $unit)}}
        }]
    }

    set band_centres {}
    foreach region $regions {
        lassign $region region_bottom region_top
        set region_bottom [expr {max($region_bottom, [$core yMin])}]
        set region_top [expr {min($region_top, [$core yMax])}]
        set height [expr {$region_top - $region_bottom}]
        set bands [expr {max(1, int(ceil(double($height) / $step)))}]
        set band_step [expr {double($height) / $bands}]
        for {set j 0} {$j < $bands} {incr j} {
            lappend band_centres [expr {round($region_bottom + ($j + 0.5) * $band_step)}]
        }
    }

    set sites {}
    foreach y $band_centres {
        set free {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {$y >= [$box yMin] && $y < [$box yMax]} {
                lappend free [list [$box xMin] [$box xMax]]
            }
        }
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {$y < [$box yMin] || $y > [$box yMax]} continue
            set next {}
            foreach stretch $free {
                lassign $stretch from to
                if {[$box xMax] <= $from || [$box xMin] >= $to} {
                    lappend next $stretch
                    continue
                }
                if {[$box xMin] > $from} {
                    lappend next [list $from [$box xMin]]
                }
                if {[$box xMax] < $to} {
                    lappend next [list [$box xMax] $to]
                }
            }
            set free $next
        }
        foreach stretch [lsort -integer -index 0 $free] {
            lassign $stretch from to
            if {$to - $from < 4 * $unit} continue
            set count [expr {max(1, int(ceil(double($to - $from) / $step)))}]
            set gap [expr {double($to - $from) / $count}]
            for {set i 0} {$i < $count} {incr i} {
                lappend sites [list [expr {round($from + ($i + 0.5) * $gap)}] $y]
            }
        }
    }
    return $sites
}

# Groups meant for one unit are packed beside it, and each other group
# around one grid point. extra is a list of {pattern {x y}} pairs. The pitch
# is the finest, from the one given up, at which the grid groups cover every
# point; grid groups left over join the first extra place. Detailed placement
# legalises them.
proc place_spare_groups {pitch {extra {}}} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set groups [spare_groups]
    set placements {}
    set grid_groups {}
    set beside_count 0
    foreach group [dict keys $groups] {
        set place ""
        foreach {pattern site} [concat {*}$extra] {
            if {[string match $pattern $group]} {
                set place $site
                break
            }
        }
        if {$place eq ""} {
            lappend grid_groups $group
        } else {
            dict lappend placements $place $group
            incr beside_count
        }
    }
    set available [llength $grid_groups]

    set grid_pitch [expr {$pitch / 2.0}]
    set sites [spare_sites $grid_pitch]
    while {[llength $sites] > $available} {
        set grid_pitch [expr {$grid_pitch + 0.25}]
        set sites [spare_sites $grid_pitch]
    }
    if {$grid_pitch > $pitch} {
        puts "spares: $available grid groups need a grid of $grid_pitch um, wider than $pitch um"
    }
    set leftover [lrange $grid_groups [llength $sites] end]
    if {[llength $leftover]} {
        if {![llength $extra]} {
            error "spares: [llength $leftover] grid groups have no place"
        }
        dict lappend placements [lindex $extra 0 1] {*}$leftover
    }

    # Groups at one extra place stack downwards, 4 um apart.
    set order {}
    set all_sites {}
    dict for {place members} $placements {
        lassign $place x y
        set i 0
        foreach group $members {
            lappend order $group
            lappend all_sites [list $x [expr {$y - $i * 4 * $unit}]]
            incr i
        }
    }
    set beside [llength $order]
    foreach group [lrange $grid_groups 0 [expr {[llength $sites] - 1}]] {
        lappend order $group
    }
    set sites [concat $all_sites $sites]

    set row_height [expr {int(0.27 * $unit)}]
    set placed 0
    foreach site $sites group $order {
        if {$group eq "" || $site eq ""} break
        lassign $site x y
        set members [dict get $groups $group]
        set row 0
        set cursor 0
        foreach inst $members {
            set width [[$inst getMaster] getWidth]
            if {$cursor > 3 * $unit} {
                set cursor 0
                incr row
            }
            $inst setLocation [expr {$x + $cursor - 2 * $unit}] [expr {$y + $row * $row_height - 2 * $row_height}]
            $inst setPlacementStatus PLACED
            incr cursor $width
        }
        incr placed
    }
    if {$placed != [dict size $groups]} {
        error "spares: $placed of [dict size $groups] groups placed"
    }
    puts "spares: $placed groups placed, $beside beside their units ($beside_count meant for them), the rest on a grid of $grid_pitch um"
    return $placed
}

# Spare logic has open outputs, so repair must leave it alone. Flops stay
# free, since the tree builder stops on a fixed flop.
proc protect_spares {} {
    foreach {group members} [spare_groups] {
        foreach inst $members {
            if {[[$inst getMaster] isSequential]} continue
            set_dont_touch [get_cells [$inst getName]]
        }
    }
}

# Farthest distance from a placed cell to the middle of a spare group, and
# the number of cells beyond the given reach
proc spare_reach {reach} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set centres {}
    foreach {group members} [spare_groups] {
        set xs [lmap inst $members {lindex [$inst getLocation] 0}]
        set ys [lmap inst $members {lindex [$inst getLocation] 1}]
        lappend centres [expr {([tcl::mathop::+ {*}$xs] / double([llength $xs])) / $unit}] \
            [expr {([tcl::mathop::+ {*}$ys] / double([llength $ys])) / $unit}]
    }
    set farthest 0.0
    set beyond 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        lassign [$inst getLocation] x y
        set x [expr {double($x) / $unit}]
        set y [expr {double($y) / $unit}]
        set nearest 1e9
        foreach {cx cy} $centres {
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        set farthest [expr {max($farthest, $nearest)}]
        if {$nearest > $reach} {
            incr beyond
        }
    }
    return [list $farthest $beyond]
}

# Middle of the placed cells whose names start with a unit's prefix
proc unit_centre {prefix} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $prefix* [$inst getName]] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        error "spares: no placed cell of $prefix"
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
