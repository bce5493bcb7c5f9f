# ============================================================================
# clock_report.tcl  Clock latency, skew and slew of one level
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set level     $::env(CLOCK_LEVEL)
set corner    $::env(CLOCK_CORNER)
set mode      $::env(CLOCK_MODE)
set netlist   $::env(CLOCK_NETLIST)
set spef      $::env(CLOCK_SPEF)
set sdc       $::env(CLOCK_SDC)

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# Slew over the clock tree is held to 60 ps at every corner, the slow one
# included, since the tree is built to meet it there.
set slew_limit        [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 60.0}]
# Port registers within 5% of the period or 30 ps of the mean, the smaller.
set spread_limit      [expr {[info exists ::env(CLOCK_SPREAD_LIMIT)] ? $::env(CLOCK_SPREAD_LIMIT) : 30.0}]
set spread_pct        5.0
# Both are held by case analysis in every mode, so they start no port path.
set held_ports        {scan_en scan_mode}

# ----------------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------------
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
    }
}
foreach memory {fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46} {
    read_liberty $platform/lib/NLDM/$memory.lib
}
if {[info exists ::env(CLOCK_BLOCK_LIB)] && $::env(CLOCK_BLOCK_LIB) ne ""} {
    read_liberty $::env(CLOCK_BLOCK_LIB)
}

read_verilog $netlist
link_design $level
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints of the mode, tree built
# ----------------------------------------------------------------------------
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The timer passes no rising edge through a clock gate whose SE is held at 1,
# as in shift. Its clock arc does not depend on SE, so SE is held at 0 here.
foreach instance [get_cells *] {
    if {![get_property $instance is_clock_gate]} continue
    set enable [get_pins -quiet [get_full_name $instance]/SE]
    if {[llength $enable]} { set_case_analysis 0 $enable }
}

# ----------------------------------------------------------------------------
# Sinks of each clock
# ----------------------------------------------------------------------------
# Latency is taken midway between the early and late arrival, since the
# derates pull them 5% apart.
proc arrival {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    # An edge that never reaches the pin reads as infinite.
    foreach value [list $late $early] {
        if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
    }
    expr {($late + $early) / 2.0}
}

# A hardened block's timing model need not mark it as a macro, so any cell
# outside the standard-cell library counts as one.
proc is_macro {instance} {
    if {[get_property $instance is_macro] || [get_property $instance is_memory]} { return 1 }
    expr {![string match *_ASAP7_* [get_property $instance ref_name]]}
}

proc stats {values} {
    set count [llength $values]
    if {!$count} { return [list 0 0 0 0] }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    list $count [lindex $sorted 0] $mean [lindex $sorted end]
}

# A top-level port has no net of its own here, so the net of its name stands in.
proc nets_of {pin} {
    if {[catch {get_nets -quiet -of_objects $pin} nets] || $nets in {"" NULL}} {
        set nets [get_nets -quiet [get_full_name $pin]]
    }
    return $nets
}

# Registers reached from ports through logic alone, by netlist. Forward, a
# net's loads lead on to their cells' outputs; backward, a net's driver leads
# on to its cell's inputs.
proc cone {ports onward toward registers} {
    global sequential
    set found {}
    set seen [dict create]
    set frontier $ports
    while {[llength $frontier]} {
        set next {}
        foreach pin $frontier {
            foreach net [nets_of $pin] {
                foreach other [get_pins -quiet -of_objects $net -filter "direction == $toward"] {
                    set instance [get_cells -of_objects $other]
                    set full [get_full_name $instance]
                    if {[dict exists $seen $full]} continue
                    dict set seen $full 1
                    if {[dict exists $sequential $full]} {
                        if {[dict exists $registers $full]} { lappend found $full }
                    } elseif {![is_macro $instance] && ![get_property $instance is_clock_gate]} {
                        lappend next {*}[get_pins -of_objects $instance -filter "direction == $onward"]
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

set sequential [dict create]
foreach instance [all_registers -cells] {
    dict set sequential [get_full_name $instance] 1
}

set failures 0
set clock_names {}
foreach clock [all_clocks] {
    lappend clock_names [get_name $clock]
}

foreach name $clock_names {
    set period [sta::time_sta_ui [[get_clocks $name] period]]
    set registers [dict create]
    set macros [dict create]
    foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
        set instance [get_cells -of_objects $pin]
        if {[get_property $instance is_clock_gate]} continue
        set time [arrival $pin]
        if {$time eq ""} continue
        if {[is_macro $instance]} {
            dict set macros [get_full_name $instance] $time
        } else {
            dict set registers [get_full_name $instance] $time
        }
    }

    # Hardened blocks and memories without a register model still count as macro sinks.
    foreach instance [get_cells *] {
        if {![is_macro $instance] || [dict exists $macros [get_full_name $instance]]} continue
        foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
            if {![get_property $pin is_register_clock]} continue
            set reached [lmap clock [get_property $pin clocks] { get_name $clock }]
            if {$name ni $reached} continue
            set time [arrival $pin]
            if {$time ne ""} {
                dict set macros [get_full_name $instance] $time
            }
        }
    }

    foreach {group sinks} [list registers $registers macros $macros] {
        lassign [stats [dict values $sinks]] count low mean high
        puts [format "LATENCY %-6s %-5s %-5s %-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f" \
            $level $mode $corner $name $group $count $low $mean $high [expr {$high - $low}]]
    }

    # ------------------------------------------------------------------------
    # Registers on port paths
    # ------------------------------------------------------------------------
    set inputs {}
    foreach port [all_inputs] {
        set port_name [get_name $port]
        if {$port_name in $held_ports || [llength [get_clocks -quiet $port_name]]} continue
        lappend inputs $port
    }
    set port_registers [concat [cone $inputs output input $registers] [cone [all_outputs] input output $registers]]
    set port_registers [lsort -unique $port_registers]

    lassign [stats [dict values $registers]] count low mean high
    set limit [expr {min($spread_limit, $spread_pct / 100.0 * $period)}]
    set spread 0.0
    set worst ""
    foreach instance $port_registers {
        set gap [expr {abs([dict get $registers $instance] - $mean)}]
        if {$gap > $spread} {
            set spread $gap
            set worst $instance
        }
    }
    set verdict [expr {$spread > $limit ? "FAIL" : "ok"}]
    puts [format "PORTSKEW %-6s %-5s %-5s %-9s %6d %8.1f %8.1f %s %s" \
        $level $mode $corner $name [llength $port_registers] $spread $limit $verdict $worst]
    if {$verdict eq "FAIL"} { incr failures }
}

# ----------------------------------------------------------------------------
# Registers that no clock reaches
# ----------------------------------------------------------------------------
set untimed {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[arrival $pin] eq ""} { lappend untimed [get_full_name $pin] }
}
puts [format "UNTIMED %-6s %-5s %-5s %6d %s" $level $mode $corner [llength $untimed] [lindex $untimed 0]]
if {[llength $untimed]} { incr failures }

# ----------------------------------------------------------------------------
# Slew over the clock tree
# ----------------------------------------------------------------------------
# The tree is walked from each clock's source through buffers, inverters and
# clock gates. Every pin met on the way is judged, the source (the clock
# port, driven by the constraints' driving cell) and the sinks included.
proc through {instance} {
    foreach kind {is_clock_gate is_buffer is_inverter} {
        if {[get_property $instance $kind]} { return 1 }
    }
    return 0
}

foreach name $clock_names {
    set seen [dict create]
    set frontier [[get_clocks $name] sources]
    set pins $frontier
    while {[llength $frontier]} {
        set next {}
        foreach driver $frontier {
            foreach net [nets_of $driver] {
                foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    set full [get_full_name $load]
                    if {[dict exists $seen $full]} continue
                    dict set seen $full 1
                    lappend pins $load
                    set instance [get_cells -of_objects $load]
                    if {[through $instance]} {
                        foreach output [get_pins -of_objects $instance -filter "direction == output"] {
                            lappend pins $output
                            lappend next $output
                        }
                    }
                }
            }
        }
        set frontier $next
    }

    set worst 0.0
    set worst_pin ""
    set over 0
    set over_pins {}
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} continue
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $slew_limit} {
            incr over
            if {$over <= 20} { lappend over_pins [format "%s %.1f" [get_full_name $pin] $slew] }
        }
    }
    set verdict [expr {$over ? "FAIL" : "ok"}]
    puts [format "SLEW %-6s %-5s %-5s %-9s %6d %8.1f %8.1f %6d %s %s" \
        $level $mode $corner $name [llength $pins] $worst $slew_limit $over $verdict $worst_pin]
    if {$verdict eq "FAIL"} {
        incr failures
        foreach line $over_pins {
            puts "SLEWPIN $level $mode $corner $name $line"
        }
    }
}

puts "CLOCKS DONE $level $mode $corner failures $failures"
