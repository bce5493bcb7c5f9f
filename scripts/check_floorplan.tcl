# ============================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ============================================================================

set level     $::env(FLOORPLAN_LEVEL)
set def_file  $::env(FLOORPLAN_DEF)
set settings  $::env(FLOORPLAN_SETTINGS)
set lef_files $::env(FLOORPLAN_LEFS)
set unstitched_ok [expr {[info exists ::env(FLOORPLAN_UNSTITCHED_OK)] && $::env(FLOORPLAN_UNSTITCHED_OK)}]

set failures 0
set skips 0

proc result {ok name value limit} {
    global failures
    if {$ok} {
        puts "PASS $name $value $limit"
    } else {
        puts "FAIL $name $value $limit"
        incr failures
    }
}

# First few offenders of a check, for the log
proc detail {name items} {
    foreach item [lrange $items 0 4] {
        puts "INFO $name $item"
    }
    if {[llength $items] > 5} {
        puts "INFO $name ... [expr {[llength $items] - 5}] more"
    }
}

# ----------------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------------

foreach lef $lef_files {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "floorplan: no block in $def_file"
}
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set die_width  [expr {($die_x1 - $die_x0) / $unit}]
set die_height [expr {($die_y1 - $die_y0) / $unit}]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
if {$core_area <= 0} {
    error "floorplan: $def_file has no rows, so no core area"
}

set row_height 0.0
set site_width 0.0
foreach row [$block getRows] {
    set site [$row getSite]
    set row_height [expr {[$site getHeight] / $unit}]
    set site_width [expr {[$site getWidth] / $unit}]
    break
}

puts [format "INFO design %s die %.3f x %.3f um core %.1f um2" [$block getName] $die_width $die_height $core_area]

# ----------------------------------------------------------------------------
# Instance classes
# ----------------------------------------------------------------------------

# Fill, decap and tap cells are physical only: they count towards the
# utilisation (taps) but not towards the level's instances.
proc physical_only {master} {
    set type [$master getType]
    if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        return 1
    }
    return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

set macros {}
set cells {}
set taps {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[physical_only $master]} {
        if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
            lappend taps $inst
            set tap_area [expr {$tap_area + $area}]
        }
        continue
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM COVER LOCKED}} {
        lappend unplaced [$inst getName]
    }
}
puts [format "INFO instances %d cells %d taps %d macros" [llength $cells] [llength $taps] [llength $macros]]

result [expr {[llength $unplaced] == 0}] placed_unplaced [llength $unplaced] 0
detail placed_unplaced $unplaced

# ----------------------------------------------------------------------------
# Starting utilisation
# ----------------------------------------------------------------------------

# The outline is cut to whole rows and sites and placement adds repair
# buffers, so the slice may sit this many points off its 62% target.
set utilisation_target    62.0
set utilisation_tolerance 3.0

set utilisation [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
if {$level eq "tve_slice"} {
    set low  [expr {$utilisation_target - $utilisation_tolerance}]
    set high [expr {$utilisation_target + $utilisation_tolerance}]
    result [expr {$utilisation >= $low && $utilisation <= $high}] utilisation_pct \
        [format %.2f $utilisation] [format %.1f..%.1f $low $high]
} else {
    puts [format "INFO utilisation_over_rows_pct %.2f" $utilisation]
}

# ----------------------------------------------------------------------------
# Outline and keep-out
# ----------------------------------------------------------------------------

# Union area of rectangles {x0 y0 x1 y1}, clipped to a window, on the grid
# of their own edges
proc covered_area {rects window} {
    lassign $window wx0 wy0 wx1 wy1
    set clipped {}
    set xs [list $wx0 $wx1]
    set ys [list $wy0 $wy1]
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set x0 [expr {max($x0, $wx0)}]
        set y0 [expr {max($y0, $wy0)}]
        set x1 [expr {min($x1, $wx1)}]
        set y1 [expr {min($y1, $wy1)}]
        if {$x1 <= $x0 || $y1 <= $y0} continue
        lappend clipped [list $x0 $y0 $x1 $y1]
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs $i+1]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys $j+1]
            foreach rect $clipped {
                lassign $rect x0 y0 x1 y1
                if {$x0 <= $xa && $x1 >= $xb && $y0 <= $ya && $y1 >= $yb} {
                    set area [expr {$area + double($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

if {$level eq "tve_top"} {
    # The die height is a whole number of rows, so twice the height may
    # miss the width by up to two rows.
    set aspect_tolerance [expr {2 * $row_height}]
    set aspect_error [expr {abs($die_width - 2.0 * $die_height)}]
    result [expr {$aspect_error <= $aspect_tolerance + 1e-6}] outline_width_minus_2h_um \
        [format %.3f $aspect_error] [format <=%.3f $aspect_tolerance]

    # Keep-out window in database units
    set keep_x0 [expr {int(round($die_x0 + 0.8 * ($die_x1 - $die_x0)))}]
    set keep_y0 [expr {int(round($die_y0 + 2.0 * ($die_y1 - $die_y0) / 3.0))}]
    set keep_x1 $die_x1
    set keep_y1 $die_y1
    set keep_window [list $keep_x0 $keep_y0 $keep_x1 $keep_y1]
    set keep_area [expr {double($keep_x1 - $keep_x0) * ($keep_y1 - $keep_y0)}]
    puts [format "INFO keepout x %.3f..%.3f y %.3f..%.3f um" \
        [expr {$keep_x0 / $unit}] [expr {$keep_x1 / $unit}] [expr {$keep_y0 / $unit}] [expr {$keep_y1 / $unit}]]

    set intruders {}
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
            lappend intruders "[$inst getName] [[$inst getMaster] getName]"
        }
    }
    result [expr {[llength $intruders] == 0}] keepout_instances [llength $intruders] 0
    detail keepout_instances $intruders

    # Pins are metal too, so none may sit in the window below M6.
    set pin_intruders {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getRoutingLevel] > 5} continue
                if {[overlaps $box $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
                    lappend pin_intruders "[$bterm getName] [$layer getName]"
                }
            }
        }
    }
    result [expr {[llength $pin_intruders] == 0}] keepout_pins [llength $pin_intruders] 0
    detail keepout_pins $pin_intruders

    # Blockages may be snapped to the row and site grid, so a sliver of
    # one row or site along an edge is not counted as uncovered.
    set snap_um [expr {max($row_height, $site_width)}]
    set snap [expr {int(round($snap_um * $unit))}]
    set inner [list [expr {$keep_x0 + $snap}] [expr {$keep_y0 + $snap}] [expr {$keep_x1 - $snap}] [expr {$keep_y1 - $snap}]]
    set inner_area [expr {double([lindex $inner 2] - [lindex $inner 0]) * ([lindex $inner 3] - [lindex $inner 1])}]

    # Rows cut short at the keep-out do as well as a placement blockage, so
    # what is measured is row area in the window that no blockage covers.
    set rects {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set placeable 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x0 [expr {max([$box xMin], [lindex $inner 0])}]
        set y0 [expr {max([$box yMin], [lindex $inner 1])}]
        set x1 [expr {min([$box xMax], [lindex $inner 2])}]
        set y1 [expr {min([$box yMax], [lindex $inner 3])}]
        if {$x1 <= $x0 || $y1 <= $y0} continue
        set window [list $x0 $y0 $x1 $y1]
        set placeable [expr {$placeable + double($x1 - $x0) * ($y1 - $y0) - [covered_area $rects $window]}]
    }
    set placeable [expr {$placeable / $unit / $unit}]
    result [expr {$placeable < 0.001}] keepout_placeable_um2 [format %.3f $placeable] 0

    set open_layers {}
    for {set level_number 1} {$level_number <= 5} {incr level_number} {
        set rects {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getRoutingLevel] != $level_number} continue
            lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set missing [expr {($inner_area - [covered_area $rects $inner]) / $unit / $unit}]
        if {$missing >= 0.001} {
            lappend open_layers M$level_number
        }
    }
    set open_value [expr {[llength $open_layers] ? [join $open_layers ,] : "none"}]
    result [expr {[llength $open_layers] == 0}] keepout_routing_blockage_open_layers $open_value none
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc expected_side {level name} {
    if {$level eq "tve_slice"} {
        return south
    }
    if {[string match req_* $name]} {
        return west
    }
    if {[string match verdict_* $name]} {
        return east
    }
    if {[string match ring_in_* $name] || [string match ring_out_* $name] || $name eq "ring_clk"} {
        return north
    }
    return south
}

# Edge that a box lies on, or "inside" when it is off every edge by more
# than a row height
proc box_side {box} {
    global die_x0 die_y0 die_x1 die_y1 row_height unit
    set distances [list \
        west  [expr {[$box xMin] - $die_x0}] \
        east  [expr {$die_x1 - [$box xMax]}] \
        south [expr {[$box yMin] - $die_y0}] \
        north [expr {$die_y1 - [$box yMax]}]]
    set side inside
    set nearest [expr {$row_height * $unit}]
    foreach {edge distance} $distances {
        if {$distance <= $nearest} {
            set side $edge
            set nearest $distance
        }
    }
    return $side
}

set wrong_pins {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    set want [expected_side $level $name]
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend sides [box_side $box]
        }
    }
    set sides [lsort -unique $sides]
    if {![llength $sides]} {
        set sides unplaced
    }
    if {$sides ne $want} {
        lappend wrong_pins "$name on [join $sides ,] wants $want"
    }
}
result [expr {$signal_pins > 0 && [llength $wrong_pins] == 0}] pin_sides_wrong [llength $wrong_pins]/$signal_pins 0
detail pin_sides_wrong $wrong_pins

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Edge of the master that carries its signal pins, in the master's own frame
array set pin_edge {}
proc master_pin_edge {master} {
    global pin_edge
    set name [$master getName]
    if {[info exists pin_edge($name)]} {
        return $pin_edge($name)
    }
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set x0 [expr {min($x0, [$box xMin])}]
                set y0 [expr {min($y0, [$box yMin])}]
                set x1 [expr {max($x1, [$box xMax])}]
                set y1 [expr {max($y1, [$box yMax])}]
            }
        }
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set edge none
    set nearest Inf
    foreach {side distance} [list west $x0 east [expr {$width - $x1}] south $y0 north [expr {$height - $y1}]] {
        if {$distance < $nearest} {
            set edge $side
            set nearest $distance
        }
    }
    set pin_edge($name) $edge
    return $edge
}

# Edge after placing the master in an orientation
proc oriented_edge {edge orient} {
    set swap_x {west east east west south south north north}
    set swap_y {west west east east south north north south}
    switch $orient {
        R0      { return $edge }
        MY      { return [dict get $swap_x $edge] }
        MX      { return [dict get $swap_y $edge] }
        R180    { return [dict get $swap_y [dict get $swap_x $edge]] }
        default { return rotated }
    }
}

# Value of a setting, in Tcl or make syntax
proc setting_value {text name} {
    set pattern [string map [list NAME $name] {(?:^|\n)[ \t]*(?:set[ \t]+(?:::)?(?:env\()?|export[ \t]+)?NAME\)?(?:[ \t]*(?:\?=|:=|=)[ \t]*|[ \t]+)"?([A-Za-z0-9_]+)"?}]
    set values {}
    foreach {match value} [regexp -all -inline -nocase $pattern $text] {
        lappend values $value
    }
    return [lsort -unique $values]
}

if {![file readable $settings]} {
    error "floorplan: settings file $settings is not readable"
}
set handle [open $settings]
set settings_text [read $handle]
close $handle

set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set core_middle [expr {($core_x0 + $core_x1) / 2.0}]

# The top has no rows under the slices, so its row box is smaller than the
# area that holds its blocks; there the die bounds them.
if {$level eq "tve_top"} {
    set core_x0 $die_x0
    set core_y0 $die_y0
    set core_x1 $die_x1
    set core_y1 $die_y1
}

set loose {}
set outside {}
set wrong_orient {}
foreach inst $macros {
    set name [$inst getName]
    set master [$inst getMaster]
    set orient [$inst getOrient]
    # The database keeps a DEF FIXED as FIRM (or LOCKED).
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend loose "$name [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
        lappend outside $name
    }

    if {$orient ni {R0 MX MY R180}} {
        lappend wrong_orient "$name $orient rotated"
        continue
    }
    if {[$master getName] eq "tve_slice" && $orient ne "R0"} {
        lappend wrong_orient "$name $orient wants R0"
    }
    if {[$master getName] eq "fakeram7_256x32"} {
        # West half faces east and east half west, unless the settings
        # give the orientation of each column
        set west [expr {([$box xMin] + [$box xMax]) / 2.0 < $core_middle}]
        set column [expr {$west ? "WEST" : "EAST"}]
        set stated [setting_value $settings_text "RAM_ORIENT_$column"]
        if {[llength $stated] > 1} {
            error "floorplan: settings give RAM_ORIENT_$column as $stated"
        }
        if {[llength $stated]} {
            if {$orient ne $stated} {
                lappend wrong_orient "$name $orient wants $stated"
            }
        } else {
            set want [expr {$west ? "east" : "west"}]
            set facing [oriented_edge [master_pin_edge $master] $orient]
            if {$facing ne $want} {
                lappend wrong_orient "$name $orient pins face $facing wants $want"
            }
        }
    }
}
set expected_macros [dict get {tve_slice 17 tve_top 14} $level]
result [expr {[llength $macros] == $expected_macros}] macro_count [llength $macros] $expected_macros
result [expr {[llength $loose] == 0}] macro_not_fixed [llength $loose] 0
detail macro_not_fixed $loose
result [expr {[llength $outside] == 0}] macro_outside_core [llength $outside] 0
detail macro_outside_core $outside
result [expr {[llength $wrong_orient] == 0}] macro_orientation_wrong [llength $wrong_orient] 0
detail macro_orientation_wrong $wrong_orient

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set want_layer [dict get {tve_slice M6 tve_top M7} $level]
# The flow names it top_routing_layer; the stock name is also read, and a
# settings file that gives two different values fails.
set layers [concat [setting_value $settings_text top_routing_layer] [setting_value $settings_text MAX_ROUTING_LAYER]]
foreach {match range} [regexp -all -inline {set_routing_layers[^\n]*-signal[ \t]+M[0-9]+-(M[0-9]+)} $settings_text] {
    lappend layers $range
}
set layers [lsort -unique $layers]
if {[llength $layers] != 1} {
    set layers [expr {[llength $layers] ? [join $layers ,] : "unset"}]
}
result [expr {$layers eq $want_layer}] max_routing_layer $layers $want_layer

# ----------------------------------------------------------------------------
# Channels between slices
# ----------------------------------------------------------------------------

if {$level eq "tve_top"} {
    set slices {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "tve_slice"} {
            set box [$inst getBBox]
            lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
        }
    }
    set slices [lsort -integer -index 0 $slices]
    set widest -Inf
    set gaps {}
    for {set i 0} {$i < [llength $slices] - 1} {incr i} {
        lassign [lindex $slices $i] ax0 ay0 ax1 ay1 a
        lassign [lindex $slices $i+1] bx0 by0 bx1 by1 b
        set gap [expr {($bx0 - $ax1) / $unit}]
        lappend gaps [format "%s-%s %.3f" $a $b $gap]
        set widest [expr {max($widest, $gap)}]
        if {$gap < 0 || $by1 <= $ay0 || $ay1 <= $by0} {
            set widest Inf
        }
    }
    detail slice_channels $gaps
    result [expr {[llength $slices] == 4}] slice_count [llength $slices] 4
    result [expr {[llength $slices] == 4 && $widest <= 12.0}] slice_channel_um [format %.3f $widest] <=12
}

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

proc sequential {master_name} {
    regexp {^(ASYNC_DFF|DFF|DFH|SDF|DHL|DLL)} $master_name
}

# Output pin driving a net and the port feeding it, either may be empty
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return [list open ""]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
array set clock_of_net {}
proc clock_source {iterm} {
    global clock_of_net
    set net [$iterm getNet]
    set seen {}
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            set source ""
            break
        }
        set key [$net getName]
        if {[info exists clock_of_net($key)]} {
            set source $clock_of_net($key)
            break
        }
        lappend seen $key
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            set source $driver
            break
        }
        if {$kind eq "open"} {
            set source ""
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            set source ""
            break
        }
    }
    if {![info exists source]} {
        set source ""
    }
    foreach key $seen {
        set clock_of_net($key) $source
    }
    return $source
}

# What feeds a scan input: a port, a flop or a block's scan output, a tie,
# or nothing. Buffers and inverters are looked through.
proc scan_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list open ""]
        }
        lassign [net_driver $net] kind driver
        if {$kind ne "pin"} {
            return [list $kind $driver]
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[string match TIE* $master_name]} {
            return [list tie [$inst getName]]
        }
        if {[sequential $master_name]} {
            return [list element [$inst getName]]
        }
        if {[$master isBlock]} {
            if {[string match scan_out* [[$driver getMTerm] getName]]} {
                return [list element [$inst getName]]
            }
            return [list logic [$inst getName]/[[$driver getMTerm] getName]]
        }
        if {[regexp {^(BUF|INV|HB)} $master_name]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [list logic "[$inst getName] $master_name"]
    }
    return [list loop ""]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set spare_share_min 2.0
set spare_reach_um  20.0

set groups {}
set spare_count 0
set spare_flops {}
foreach inst $cells {
    set name [$inst getName]
    set start [string first u_spare $name]
    if {$start < 0} continue
    set end [string length $name]
    foreach divider {. /} {
        set at [string first $divider $name $start]
        if {$at >= 0 && $at < $end} {
            set end $at
        }
    }
    set group [string range $name 0 $end-1]
    incr spare_count
    set box [$inst getBBox]
    dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend spare_flops $inst
    }
}
set spare_share [expr {[llength $cells] ? 100.0 * $spare_count / [llength $cells] : 0.0}]
puts "INFO spare $spare_count cells in [dict size $groups] groups"
result [expr {$spare_share >= $spare_share_min}] spare_share_pct [format %.2f $spare_share] >=[format %.1f $spare_share_min]

# Group centres in buckets as wide as the reach, so the nearest group
# within reach is always in the cell's own or a neighbouring bucket.
set reach [expr {$spare_reach_um * $unit}]
array set buckets {}
set centres {}
dict for {group points} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set cx [expr {$sum_x / [llength $points]}]
    set cy [expr {$sum_y / [llength $points]}]
    lappend centres [list $cx $cy]
    lappend buckets([expr {int(floor($cx / $reach))}],[expr {int(floor($cy / $reach))}]) [list $cx $cy]
}

set worst 0.0
set worst_cell ""
set far 0
set far_cells {}
foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set bx [expr {int(floor($x / $reach))}]
    set by [expr {int(floor($y / $reach))}]
    set best Inf
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$bx + $dx}],[expr {$by + $dy}]
            if {![info exists buckets($key)]} continue
            foreach centre $buckets($key) {
                lassign $centre cx cy
                set best [expr {min($best, hypot($x - $cx, $y - $cy))}]
            }
        }
    }
    if {$best > $reach} {
        foreach centre $centres {
            lassign $centre cx cy
            set best [expr {min($best, hypot($x - $cx, $y - $cy))}]
        }
        incr far
        if {[llength $far_cells] < 5} {
            lappend far_cells [format "%s %.1f um" [$inst getName] [expr {$best / $unit}]]
        }
    }
    if {$best > $worst} {
        set worst $best
        set worst_cell [$inst getName]
    }
}
detail spare_reach $far_cells
puts "INFO spare_reach farthest $worst_cell"
result [expr {[dict size $groups] > 0 && $far == 0}] spare_reach_worst_um [format %.2f [expr {$worst / $unit}]] <=[format %.1f $spare_reach_um]

set clocks [dict get {tve_slice {core_clk} tve_top {core_clk ring_clk}} $level]
set found {}
foreach inst $spare_flops {
    lappend found [clock_source [$inst findITerm CLK]]
}
set found [lsort -unique $found]
set missing {}
foreach clock $clocks {
    if {$clock ni $found} {
        lappend missing $clock
    }
}
set found_value [expr {[llength $found] ? [join [lmap c $found {expr {$c eq "" ? "unclocked" : $c}}] ,] : "none"}]
result [expr {[llength $missing] == 0}] spare_flop_clocks $found_value [join $clocks ,]

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

set slvt_max 28.0
set slvt 0
foreach inst $cells {
    if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
set slvt_share [expr {[llength $cells] ? 100.0 * $slvt / [llength $cells] : 100.0}]
result [expr {$slvt_share <= $slvt_max}] slvt_share_pct [format %.2f $slvt_share] <=[format %.1f $slvt_max]

# ----------------------------------------------------------------------------
# Scan flops and chains
# ----------------------------------------------------------------------------

set flops {}
set plain {}
foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {![sequential $master_name]} continue
    lappend flops $inst
    if {![string match SDFH* $master_name]} {
        lappend plain "[$inst getName] $master_name"
    }
}
result [expr {[llength $flops] > 0 && [llength $plain] == 0}] non_scan_flops [llength $plain]/[llength $flops] 0
detail non_scan_flops $plain

# Chain elements are scan flops and hardened blocks with a scan input.
array set scan_input {}
foreach inst $flops {
    set si [$inst findITerm SI]
    if {$si ne "NULL"} {
        set scan_input([$inst getName]) $si
    }
}
set flop_elements [array names scan_input]
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {[string match scan_in* [[$iterm getMTerm] getName]]} {
            set scan_input([$inst getName]) $iterm
        }
    }
}

set driven 0
foreach name $flop_elements {
    if {[lindex [scan_source [$scan_input($name) getNet]] 0] in {port element}} {
        incr driven
    }
}

set want_chains [dict get {tve_slice 1 tve_top 6} $level]
if {$driven == 0} {
    puts "SKIP chains not stitched yet"
    incr skips
} else {
    array set on_chain {}
    set chains 0
    set broken {}
    set mixed {}
    foreach bterm [lsort [lmap b [$block getBTerms] {$b getName}]] {
        if {![string match scan_out* $bterm]} continue
        set source [scan_source [[$block findBTerm $bterm] getNet]]
        set members {}
        set fault ""
        while {[lindex $source 0] eq "element"} {
            set name [lindex $source 1]
            if {[info exists on_chain($name)]} {
                set fault "$name already on $on_chain($name)"
                break
            }
            if {![info exists scan_input($name)]} {
                set fault "$name has no scan input"
                break
            }
            set on_chain($name) $bterm
            lappend members $name
            set source [scan_source [$scan_input($name) getNet]]
        }
        if {$fault eq "" && ([lindex $source 0] ne "port" || ![string match scan_in* [lindex $source 1]])} {
            set fault "starts at [join $source { }]"
        }
        if {$fault eq "" && ![llength $members]} {
            set fault "has no flops"
        }
        if {$fault ne ""} {
            lappend broken "$bterm $fault"
            continue
        }
        incr chains

        # One clock per chain, so no chain needs a lockup latch
        set domains {}
        foreach name $members {
            if {[lsearch -exact $flop_elements $name] < 0} continue
            lappend domains [clock_source [[$block findInst $name] findITerm CLK]]
        }
        set domains [lsort -unique $domains]
        if {[llength $domains] > 1} {
            lappend mixed "$bterm [join $domains ,]"
        }
        puts "INFO scan_chain $bterm [llength $members] elements from [lindex $source 1]"
    }
    detail scan_chain_broken $broken
    result [expr {$chains == $want_chains && [llength $broken] == 0}] scan_chains $chains $want_chains

    set off {}
    foreach name $flop_elements {
        if {![info exists on_chain($name)]} {
            lappend off $name
        }
    }
    result [expr {[llength $off] == 0}] scan_flops_off_chain [llength $off] 0
    detail scan_flops_off_chain $off
    result [expr {[llength $mixed] == 0}] scan_chains_mixed_clock [llength $mixed] 0
    detail scan_chains_mixed_clock $mixed

    # A chain section written in the DEF must agree with the netlist.
    if {![catch {exec grep -m1 -E {^SCANCHAINS[ \t]+[0-9]+} $def_file} line]} {
        regexp {SCANCHAINS\s+(\d+)} $line -> listed
        result [expr {$listed == $want_chains}] def_scanchains $listed $want_chains
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures == 0 && ($skips == 0 || $unstitched_ok)} {
    puts "FLOORPLAN PASS"
} else {
    puts "FLOORPLAN FAIL"
}
