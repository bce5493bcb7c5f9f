# ============================================================================
# scan.tcl  Scan flop swap and chain stitching by odb
# ============================================================================

# Scan twin of a plain flop master, or "" if it has none
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
        return SDF${edge}x${drive}_ASAP7_75t_$vt
    }
    return ""
}

# Net of a port, made if the port has none
proc port_net {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "scan: no port $port_name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $bterm connect $net
    }
    return $net
}

# Each plain flop becomes its scan twin under the same name, with SE on
# scan_en and SI left open for stitching.
proc swap_scan_flops {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [port_net $scan_enable]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set master [$db findMaster $twin]
        if {$master eq "NULL"} {
            error "scan: no master $twin"
        }
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $master $name]
        dict for {pin net} $pins {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan twins"
    return $swapped
}

# Clock port behind a register's clock pin, traced back through clock gates
# and buffers
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Scan flops clocked from one port, in a U: up the west half and down the
# east half, snaking along rows of pitch um, so that a chain starts and ends
# by the south edge where the scan ports are
proc scan_flops_by_place {clock_port pitch} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set step [expr {$pitch * [$block getDbUnitsPerMicron]}]
    set entries {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL"} continue
        if {[clock_port [$inst findITerm CLK]] ne $clock_port} continue
        lassign [$inst getLocation] x y
        set row [expr {int($y / $step)}]
        if {$x < $middle} {
            set band $row
        } else {
            set band [expr {1000000 - $row}]
        }
        lappend entries [list $band $x $inst]
    }
    set ordered {}
    set turn 0
    foreach band [lsort -integer -unique [lmap entry $entries {lindex $entry 0}]] {
        set members [lsort -integer -index 1 [lsearch -all -inline -index 0 $entries $band]]
        if {$turn % 2} {
            set members [lreverse $members]
        }
        foreach entry $members {
            lappend ordered [lindex $entry 2]
        }
        incr turn
    }
    return $ordered
}

# Loads on a net: input pins of instances and output ports
proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

# A scan output that the RTL ties low reaches its port through a tie and,
# after synthesis, a port buffer. The port is put on the chain's last net,
# and the tie and buffers left without loads go, so that the port has one
# driver and no dangling cells stay on the old net.
proc drive_port {port_name net} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    set old_net [$port getNet]
    set pending {}
    if {$old_net ne "NULL"} {
        $port disconnect
        lappend pending $old_net
    }
    set removed 0
    while {[llength $pending]} {
        set old [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[net_loads $old]} continue
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} continue
            foreach input [$inst getITerms] {
                set input_net [$input getNet]
                if {$input_net ne "NULL" && ![$input isOutputSignal] && [$input_net getSigType] eq "SIGNAL"} {
                    lappend pending $input_net
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        }
    }
    $port connect $net
    puts "scan: $port_name driven by the chain, $removed tie and buffer cells taken off"
}

# One chain from scan_in to scan_out through the flops given
proc stitch_chain {flops scan_in scan_out} {
    if {![llength $flops]} {
        error "scan: chain $scan_in to $scan_out has no flops"
    }
    set block [ord::get_db_block]

    # A chain must not end on a synchroniser's first stage. The stages of a
    # pointer sit side by side, so the last flop that is no first stage is
    # moved to the end.
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *stage1* [[lindex $flops $index] getName]]} break
    }
    if {$index < 0} {
        error "scan: chain $scan_in to $scan_out holds only synchroniser first stages"
    }
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]

    set previous [port_net $scan_in]
    foreach flop $flops {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set qn [$flop findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$flop getName]_qn"]
            $qn connect $previous
        }
    }

    drive_port $scan_out $previous
    puts "scan: chain $scan_in -> $scan_out stitched through [llength $flops] flops"
}
