# ============================================================================
# clocks.tcl  Memory clock pins and port register arrivals
# ============================================================================

# Clock pins of the memories
proc memory_clock_pins {} {
    global kit_memories
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $kit_memories} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# Port that a net comes from through buffers alone, or ""
proc buffered_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

# The tree builder puts memories on a macro tree of their own, clocked well
# ahead of the registers, which costs hundreds of hold buffers. Their clock
# pins come off before the tree and go back beside its leaves after it.
proc detach_memory_clocks {} {
    set detached {}
    foreach iterm [memory_clock_pins] {
        set port [buffered_port [$iterm getNet]]
        if {$port eq ""} {
            error "clocks: [[$iterm getInst] getName] is not clocked straight from a port"
        }
        lappend detached $iterm $port
        $iterm disconnect
    }
    puts "clocks: [expr {[llength $detached] / 2}] memory clock pins detached"
    return $detached
}

# Leaf nets of a built tree that reach register clock pins and come from a
# clock port through buffers alone, so that no clock gate lies between
proc register_leaf_nets {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set registers 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                if {[string match BUF* [$master getName]]} {
                    set driver [$iterm getInst]
                }
            } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$driver eq "" || !$registers} continue
        set port [buffered_port $net]
        if {$port eq ""} continue
        lappend leaves [list $net $port {*}[$driver getLocation]]
    }
    return $leaves
}

# Each memory clock pin gets a buffer of its own beside it, driven from the
# net that feeds the nearest leaf buffer of its clock, so that it is clocked
# with the registers around it. On the leaf net itself its large pin load
# slowed the leaf's registers by some 100 ps.
proc attach_memory_clocks {detached} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set core [$block getCoreArea]
    set leaves [register_leaf_nets]
    set buffers {}
    foreach {iterm port} $detached {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set best_distance 1e18
        foreach leaf $leaves {
            lassign $leaf net leaf_port lx ly
            if {$leaf_port ne $port} continue
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "clocks: no leaf of $port for [[$iterm getInst] getName]"
        }
        foreach candidate [$best getITerms] {
            if {[$candidate isOutputSignal]} {
                set parent [[[$candidate getInst] findITerm A] getNet]
            }
        }

        set name "clkbuf_memory_[llength $buffers]"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        $iterm connect $net

        # The buffer goes on the outer side of the pin, which lies on the
        # memory's west edge or, for a mirrored memory, its east edge.
        set memory [[$iterm getInst] getBBox]
        if {2 * $x > [$memory xMin] + [$memory xMax]} {
            set buffer_x [expr {min([$core xMax] - [$master getWidth], $x)}]
        } else {
            set buffer_x [expr {max([$core xMin], $x - [$master getWidth])}]
        }
        $buffer setLocation $buffer_x $y
        $buffer setPlacementStatus PLACED
        lappend buffers $name
    }
    detailed_placement
    size_memory_clock_buffers $buffers

    # Each memory buffer's input hangs on a net of the register tree, whose
    # driver is sized up the same way for the added load.
    set parents {}
    foreach name $buffers {
        foreach iterm [[[[$block findInst $name] findITerm A] getNet] getITerms] {
            set driver [[$iterm getInst] getName]
            if {[$iterm isOutputSignal] && $driver ni $parents} {
                lappend parents $driver
            }
        }
    }
    size_memory_clock_buffers $parents
    detailed_placement
    puts "clocks: [llength $buffers] memory clock pins put on buffers of their own beside the register tree"
}

# Memory clock buffers, weakest first
set memory_clock_buffers {
    BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}

# Slew that each memory clock net must meet at the slow corner with
# estimated wires (ps). It stands 10% under the tree's limit of 60 ps, since
# routed wires read differently from the estimate.
set memory_clock_slew_target 54.0

# Worst slew over the pins of a buffer's output net. With the slow and fast
# corners loaded, the maximum is the slow corner's.
proc output_net_slew {buffer} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $buffer/Y]]] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Each buffer steps up one size at a time until its own load, the memory's
# clock pin and the wire to it, meets the target.
proc size_memory_clock_buffers {buffers} {
    global memory_clock_buffers memory_clock_slew_target
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set pending $buffers
    while {[llength $pending]} {
        estimate_parasitics -placement
        set next {}
        foreach name $pending {
            set slew [output_net_slew $name]
            set inst [$block findInst $name]
            set size [lsearch -exact $memory_clock_buffers [[$inst getMaster] getName]]
            if {$slew > $memory_clock_slew_target && $size >= 0 && $size < [llength $memory_clock_buffers] - 1} {
                replace_cell [get_cells $name] [lindex $memory_clock_buffers [expr {$size + 1}]]
                lappend next $name
                continue
            }

            set net [get_nets -of_objects [get_pins $name/Y]]
            set load [get_property $net capacitance]
            set box [[$block findNet [get_full_name $net]] getTermBBox]
            set length [expr {double([$box dx] + [$box dy]) / $unit}]
            puts [format "clocks: %-18s %-20s %5.1f fF of load, %5.1f um of wire, %5.1f ps at SS%s" \
                $name [[$inst getMaster] getName] $load $length $slew \
                [expr {$slew > $memory_clock_slew_target ? ", over the target at the largest size it may take" : ""}]]
        }
        set pending $next
    }
}

# Mid-point of the early and late clock arrival at a register clock pin at
# one corner, as the port budgets count it
proc clock_arrival_ps {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[lindex [$path tag] 1] eq $corner && [string match "*clock prop*" [$path tag]]} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Registers at the ports, with their clock arrival less the mean of all the
# registers of their clock
proc port_register_offsets {clock_name corner} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock_name]] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set arrival [clock_arrival_ps $pin $corner]
        if {$arrival ne ""} {
            dict set arrivals [get_full_name [$pin instance]] $arrival
        }
    }
    if {![dict size $arrivals]} {
        return {}
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

    set data_inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {core_clk ring_clk scan_en scan_mode}} {
            lappend data_inputs $port
        }
    }
    set offsets {}
    foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
            [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        if {[$pin is_top_level_port]} continue
        set name [get_full_name [$pin instance]]
        if {[dict exists $arrivals $name]} {
            dict set offsets $name [expr {[dict get $arrivals $name] - $mean}]
        }
    }
    return [list $mean $offsets]
}

# Farthest port register from its clock's mean arrival, at each corner, in
# the stage's reports
proc report_port_registers {stage} {
    global build_dir
    set out [open $build_dir/reports/${stage}_port_registers.txt w]
    foreach corner [sta::corners] {
        foreach clock [all_clocks] {
            set measured [port_register_offsets [get_full_name $clock] [$corner name]]
            if {![llength $measured]} continue
            lassign $measured mean offsets
            set worst ""
            set worst_offset 0.0
            dict for {name offset} $offsets {
                if {abs($offset) >= abs($worst_offset)} {
                    set worst $name
                    set worst_offset $offset
                }
            }
            set line [format "%-4s %-9s mean %6.1f ps  port registers %4d  farthest %+6.1f ps  %s" \
                [$corner name] [get_full_name $clock] $mean [dict size $offsets] $worst_offset $worst]
            puts $out $line
            puts "clocks: $line"
        }
    }
    close $out
}
