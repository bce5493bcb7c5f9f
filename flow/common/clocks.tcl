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
    set leaves [register_leaf_nets]
    set attached 0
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

        set name "clkbuf_memory_$attached"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation [expr {max([[$block getCoreArea] xMin], $x - [$master getWidth])}] $y
        $buffer setPlacementStatus PLACED
        incr attached
    }
    detailed_placement
    puts "clocks: $attached memory clock pins put on buffers of their own beside the register tree"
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
