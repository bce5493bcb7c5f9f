# ============================================================================
# a1_eco.tcl  Metal-only stepping ECO from spare cells
# ============================================================================

set block_name $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set a0_dir $::env(A0_DIR)
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set root [file dirname $flow_dir]
foreach script [lsort [glob $flow_dir/common/*.tcl]] {
    source $script
}
source $flow_dir/$block_name/setup.tcl
file mkdir $build_dir/reports
interp recursionlimit {} 20000
expr {srand(1)}

# The cells' functions come from the slow corner's Liberty; the database
# carries the rest.
read_kit_timing SS
read_db $a0_dir/6_final.odb
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

set eco_log [open $build_dir/reports/a1_eco.txt w]
proc note {text} {
    global eco_log
    puts $text
    puts $eco_log $text
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
# Source name of an instance, without DEF escapes and synthesis's suffix
proc plain_name {name} {
    set name [string map {\\ {}} $name]
    regsub {\$.*$} $name {} name
    return $name
}

set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set registers [plain_name [$inst getName]] $inst
    }
}

proc find_register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "a1: no register $name in A0"
    }
    return [dict get $registers $name]
}

# Output function of a cell pin, in Tcl expression form over array v
set functions {}
proc cell_function {master_name pin} {
    global functions
    set key $master_name/$pin
    if {[dict exists $functions $key]} {
        return [dict get $functions $key]
    }
    set text ""
    foreach cell [get_lib_cells */$master_name] {
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            if {[$port bus_name] eq $pin && [$port function] ne ""} {
                set text [$port function]
            }
        }
        $ports finish
    }
    if {$text eq ""} {
        set form ""
    } else {
        regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$v(&)} form
        set form [string map {! ~ * & + |} $form]
    }
    dict set functions $key $form
    return $form
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc centre {inst} {
    global unit
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

# ----------------------------------------------------------------------------
# Simulation of a cone
# ----------------------------------------------------------------------------
# Combinational instances that drive the given nets, in order, stopping at
# registers, macros, ports and the cut nets
proc cone_order {nets cut} {
    set order {}
    set seen {}
    foreach net $nets {
        cone_visit $net $cut order seen
    }
    return $order
}

proc cone_visit {net cut order_var seen_var} {
    upvar $order_var order $seen_var seen
    if {[dict exists $seen $net] || [dict exists $cut $net]} {
        return
    }
    dict set seen $net 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        return
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            cone_visit [$iterm getNet] $cut order seen
        }
    }
    lappend order $inst
}

# Truth-table column of the variable at an index, over size patterns
proc column {index size} {
    set period [expr {1 << ($index + 1)}]
    set half [expr {1 << $index}]
    set block [expr {((1 << $half) - 1) << $half}]
    set repeat [expr {((1 << $size) - 1) / ((1 << $period) - 1)}]
    return [expr {$block * $repeat}]
}

proc random_bits {size} {
    set value 0
    for {set i 0} {$i < $size} {incr i 30} {
        set value [expr {($value << 30) | int(rand() * (1 << 30))}]
    }
    return [expr {$value & ((1 << $size) - 1)}]
}

# Variables are registers (their stored value), ports, or signals already
# found (a cut in the netlist). Up to 20 variable bits are enumerated in
# full, with every other leaf random; beyond that every leaf is random.
# Returns the pattern count and a dictionary from variable to bit pattern.
proc variable_patterns {variables} {
    set names {}
    dict for {name spec} $variables {
        lassign $spec kind object width first
        if {$width eq "" || $width == 0} {
            lappend names $name
        } else {
            foreach bit [variable_bits $width $first] {
                lappend names $name\[$bit\]
            }
        }
    }
    set count [llength $names]
    set exhaustive [expr {$count <= 20}]
    set size [expr {$exhaustive ? max(256, 1 << $count) : 2048}]
    set patterns {}
    set index 0
    foreach name $names {
        dict set patterns $name [expr {$exhaustive ? [column $index $size] : [random_bits $size]}]
        incr index
    }
    return [list $size $patterns $exhaustive]
}

# Leaf nets of the variables, with their values
proc leaf_values {variables patterns size} {
    global signals block
    set mask [expr {(1 << $size) - 1}]
    set leaves {}
    dict for {name spec} $variables {
        lassign $spec kind object width first
        set bits [expr {$width eq "" || $width == 0 ? [list ""] : [variable_bits $width $first]}]
        foreach bit $bits {
            set key [expr {$bit eq "" ? $name : "$name\[$bit\]"}]
            set value [dict get $patterns $key]
            switch -- $kind {
                register {
                    set register [expr {$bit eq "" ? $object : "$object\[$bit\]"}]
                    set output [output_of [find_register $register]]
                    set form [cell_function [[[$output getInst] getMaster] getName] [[$output getMTerm] getName]]
                    if {$form eq {$v(IQN)}} {
                        set value [expr {~$value & $mask}]
                    } elseif {$form ne {$v(IQ)}} {
                        error "a1: register $register has an output of function $form"
                    }
                    dict set leaves [$output getNet] $value
                }
                port {
                    set port [expr {$bit eq "" ? $object : "$object\[$bit\]"}]
                    set bterm [$block findBTerm $port]
                    if {$bterm eq "NULL"} {
                        error "a1: no port $port"
                    }
                    dict set leaves [$bterm getNet] $value
                }
                signal {
                    lassign [dict get $signals $object] net polarity complement
                    if {!$polarity} {
                        set value [expr {~$value & $mask}]
                    }
                    dict set leaves $net $value
                    if {$complement ne ""} {
                        dict set leaves $complement [expr {~$value & $mask}]
                    }
                }
            }
        }
    }
    return $leaves
}

# Bit indices of a bus variable: width bits from the first (0 if not given)
proc variable_bits {width {first ""}} {
    if {$first eq ""} {
        set first 0
    }
    set list {}
    for {set i 0} {$i < $width} {incr i} {
        lappend list [expr {$first + $i}]
    }
    return $list
}

# Values of every net in the cones of the given nets
proc simulate {nets leaves size} {
    set ::random_leaves 0
    set mask [expr {(1 << $size) - 1}]
    set values $leaves
    set order [cone_order $nets $leaves]
    foreach inst $order {
        set output [output_of $inst]
        set form [cell_function [[$inst getMaster] getName] [[$output getMTerm] getName]]
        if {$form eq ""} {
            error "a1: no function for [[$inst getMaster] getName]"
        }
        array unset v
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {![dict exists $values $net]} {
                dict set values $net [random_bits $size]
                incr ::random_leaves
            }
            set v([[$iterm getMTerm] getName]) [dict get $values $net]
        }
        if {$form eq "1"} {
            set form {$mask}
        }
        dict set values [$output getNet] [expr {[expr $form] & $mask}]
    }
    return $values
}

# ----------------------------------------------------------------------------
# Signals of A0
# ----------------------------------------------------------------------------
# Each signal is a net and its polarity: 1 where the net carries the signal,
# 0 where it carries the complement.
set signals {}

proc signal_register {name register} {
    global signals
    set output [output_of [find_register $register]]
    set form [cell_function [[[$output getInst] getMaster] getName] [[$output getMTerm] getName]]
    dict set signals $name [list [$output getNet] [expr {$form eq {$v(IQN)} ? 0 : 1}]]
    note [format "signal  %-18s %-10s %s" $name [[$output getNet] getName] "output of $register"]
}

proc signal_port {name port} {
    global signals block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "a1: no net on port $port"
    }
    dict set signals $name [list [$bterm getNet] 1]
    note [format "signal  %-18s %-10s %s" $name [[$bterm getNet] getName] "port $port"]
}

proc signal_pin {name register pin} {
    global signals
    set iterm [[find_register $register] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "a1: no net on $register/$pin"
    }
    dict set signals $name [list [$iterm getNet] 1]
    note [format "signal  %-18s %-10s %s" $name [[$iterm getNet] getName] "on $register/$pin"]
}

# A net of A0 whose function over the variables equals the reference, or
# its complement, searched in the fan-in of the named registers' inputs.
# The first match in cone order is taken, the true polarity first.
proc signal_function {name search variables reference} {
    global signals registers
    set roots {}
    dict for {register inst} $registers {
        foreach pattern $search {
            if {[string match $pattern $register]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {D}} {
                        lappend roots [$iterm getNet]
                    }
                }
            }
        }
    }
    if {![llength $roots]} {
        error "a1: $name: no register matches $search"
    }
    lassign [variable_patterns $variables] size patterns exhaustive
    set mask [expr {(1 << $size) - 1}]
    set leaves [leaf_values $variables $patterns $size]
    set values [simulate $roots $leaves $size]
    set expected [expr {[{*}$reference $patterns $size] & $mask}]
    set inverse [expr {~$expected & $mask}]
    set true {}
    set false {}
    dict for {net value} $values {
        if {[dict exists $leaves $net]} continue
        if {$value == $expected} {
            lappend true $net
        } elseif {$value == $inverse} {
            lappend false $net
        }
    }
    set how [expr {$exhaustive ? "all $size patterns of its support" : "$size random patterns"}]
    if {[llength $true]} {
        dict set signals $name [list [lindex $true 0] 1 [lindex $false 0]]
    } elseif {[llength $false]} {
        dict set signals $name [list [lindex $false 0] 0]
    } else {
        error "a1: no net of A0 computes $name ([dict size $values] nets tried over $how)"
    }
    lassign [dict get $signals $name] net polarity
    note [format "signal  %-18s %-10s %s" $name [$net getName] \
        "[expr {$polarity ? "" : "complement, "}]by function over $how, [llength $true] true and [llength $false] complement nets"]
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# Spare kinds and their masters' prefixes
set spare_kinds {
    nand NAND2xp5_  nor NOR2xp33_  inv INVx1_  aoi AOI22xp5_  oai OAI22xp5_
    buf BUFx2_  xor XOR2xp5_  flop SDFHx1_
}
set gates {}
set connects {}

# A gate of the patch; a pin takes a signal, ~signal, 0 or 1. A flop is
# always the cell that A1's RTL names, so that equivalence pairs the two.
proc gate {name kind pins args} {
    global gates spare_kinds
    if {![dict exists $spare_kinds $kind]} {
        error "a1: no spare kind $kind"
    }
    set options [dict merge {-instance "" -anchor both} $args]
    if {$kind eq "flop" && [dict get $options -instance] eq ""} {
        error "a1: flop $name needs the -instance that A1's RTL names"
    }
    dict set gates $name [dict create kind $kind pins $pins instance [dict get $options -instance] \
        anchor [dict get $options -anchor]]
}

# One pin of a register moves to a signal.
proc connect {register pin signal} {
    global connects
    lappend connects [list $register $pin $signal]
}

# Free spares of a kind: every input on a tie and the output unloaded, a
# flop counted free while its D is on a tie
proc free_spares {kind} {
    global block spare_kinds
    set prefix [dict get $spare_kinds $kind]
    set free {}
    foreach inst [$block getInsts] {
        if {![string match *u_spare* [$inst getName]] || ![string match $prefix* [[$inst getMaster] getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {$kind eq "flop"} {
                if {$pin eq "D" && ![tie_net $net]} {
                    set used 1
                }
            } elseif {[$iterm isInputSignal] && ![tie_net $net]} {
                set used 1
            } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
                set used 1
            }
        }
        if {!$used} {
            lappend free $inst
        }
    }
    return $free
}

proc tie_net {net} {
    set driver [driver_of $net]
    return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

# Tie net of a spare's own group
proc group_tie {inst value} {
    global block
    set group [string range [$inst getName] 0 [string last . [$inst getName]]]
    set cell [expr {$value ? "u_tie_high" : "u_tie_low"}]
    set tie [$block findInst $group$cell]
    if {$tie eq "NULL"} {
        error "a1: no tie cell $group$cell"
    }
    return [[output_of $tie] getNet]
}

# Net and polarity wanted by a pin reference
proc reference_net {reference} {
    global signals
    set want 1
    if {[string index $reference 0] eq "~"} {
        set want 0
        set reference [string range $reference 1 end]
    }
    if {![dict exists $signals $reference]} {
        error "a1: unknown signal $reference"
    }
    lassign [dict get $signals $reference] net polarity complement
    if {$want != $polarity && $complement ne ""} {
        return [list $complement 1 $reference]
    }
    return [list $net [expr {$want == $polarity}] $reference]
}

# A signal wanted in the polarity that A0 lacks gets an inverter of its
# own, once, placed in the order just ahead of the first gate that reads it.
proc signal_polarity {base} {
    global gates signals
    if {[dict exists $gates $base]} {
        return [expr {[dict get $gates $base kind] eq "flop" ? 0 : 1}]
    }
    if {![dict exists $signals $base]} {
        error "a1: unknown signal $base"
    }
    return [lindex [dict get $signals $base] 1]
}

# A net of A0 that carries the complement of the signal's own net, if found
proc complement_net {base} {
    global signals
    if {![dict exists $signals $base]} {
        return ""
    }
    return [lindex [dict get $signals $base] 2]
}

proc add_inverters {} {
    global gates
    set ordered {}
    set added 0
    dict for {name gate} $gates {
        dict for {pin reference} [dict get $gate pins] {
            if {$reference in {0 1}} continue
            set base [string trimleft $reference ~]
            set want [expr {[string index $reference 0] ne "~"}]
            set polarity [signal_polarity $base]
            if {$want == $polarity || [complement_net $base] ne ""} continue
            set inverter ${base}_inv
            if {![dict exists $ordered $inverter]} {
                dict set ordered $inverter [dict create kind inv pins [list A [expr {$polarity ? $base : "~$base"}]] instance ""]
                incr added
            }
            dict set gate pins $pin $inverter
        }
        dict set ordered $name $gate
    }
    set gates $ordered
    return $added
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    return [expr {($count % 2) ? [lindex $values [expr {$count / 2}]] \
        : ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

# Median of the pins that a gate joins, for the spare nearest to it. Other
# gates of the patch weigh three times as much as pins of A0, so that the
# patch stays together and its long wires are the ones out to A0; a median
# also keeps one far pin, such as a port, from pulling a gate away.
# A gate given -anchor inputs is placed by its drivers alone, as the first
# level of a tree or a repeater must be, one given -anchor loads by what it
# drives alone, as a gate into a register's D must be on a timed path, and
# one given the name of another gate beside that gate's spare, and one
# given a point {x y} in microns at that point, as a repeater on a long net.
proc gate_anchor {name gate mapped {use_edge 1}} {
    global gates signals connects
    set points {}
    set edge {}
    set anchor [expr {[dict exists $gate anchor] ? [dict get $gate anchor] : "both"}]
    if {[llength $anchor] == 2 && [string is double -strict [lindex $anchor 0]] \
            && [string is double -strict [lindex $anchor 1]]} {
        return $anchor
    }
    if {$anchor ni {both inputs loads}} {
        if {![dict exists $gates $anchor]} {
            error "a1: gate $name is anchored at $anchor, which is no gate"
        }
        if {![dict exists $mapped $anchor]} {
            error "a1: gate $name waits for $anchor"
        }
        return [centre [dict get $mapped $anchor]]
    }
    set weight [expr {$anchor eq "both" ? 3 : 1}]

    # Drivers of the gate's inputs
    dict for {pin reference} [dict get $gate pins] {
        if {$reference in {0 1} || $anchor eq "loads"} continue
        set base [string trimleft $reference ~]
        if {[dict exists $mapped $base]} {
            lappend points {*}[lrepeat $weight [centre [dict get $mapped $base]]]
        } elseif {[dict exists $signals $base]} {
            set net [lindex [dict get $signals $base] 0]
            if {$net ne ""} {
                set driver [driver_of $net]
                if {[llength [$net getBTerms]]} {
                    if {$driver ne "NULL"} {
                        lappend edge [centre [$driver getInst]]
                    }
                } elseif {$driver ne "NULL"} {
                    lappend points [centre [$driver getInst]]
                }
            }
        }
    }

    # Gates that read this one, and register pins that it takes over
    dict for {other gate_other} $gates {
        if {![dict exists $mapped $other] || $other eq $name || $anchor eq "inputs"} continue
        foreach reference [dict values [dict get $gate_other pins]] {
            if {[string trimleft $reference ~] eq $name} {
                lappend points {*}[lrepeat $weight [centre [dict get $mapped $other]]]
            }
        }
    }
    foreach move $connects {
        if {$anchor eq "inputs"} break
        lassign $move register pin signal
        if {$signal eq $name} {
            lappend points [centre [find_register $register]]
        }
    }
    # A port's net reaches the die's edge, so it places only a gate that
    # joins nothing else.
    if {![llength $points] && $use_edge} {
        set points $edge
    }
    if {![llength $points]} {
        error "a1: gate $name joins nothing placed"
    }
    return [list [median [lmap p $points {lindex $p 0}]] [median [lmap p $points {lindex $p 1}]]]
}

# Gates go in order to the nearest free spare of their kind.
# A first pass places each gate by its inputs; two more place it again by
# its inputs and its loads, as the pass before left them.
proc map_gates {} {
    set mapped [map_pass {} 0]
    for {set pass 1} {$pass < 3} {incr pass} {
        set mapped [map_pass $mapped [expr {$pass == 2}]]
    }
    return $mapped
}

proc map_pass {previous final} {
    global gates
    set mapped {}
    set taken {}
    dict for {name gate} $gates {
        if {[dict get $gate instance] ne ""} {
            dict set taken [dict get $gate instance] 1
        }
    }
    # A gate whose inputs are all later gates waits for them in the first
    # pass, and so does one that joins ports alone, until nothing else can
    # be placed.
    set queue [dict keys $gates]
    set waited 0
    set use_edge 0
    while {[llength $queue]} {
        set queue [lassign $queue name]
        set gate [dict get $gates $name]
        set kind [dict get $gate kind]
        if {![dict size $previous] && [dict get $gate instance] eq "" \
            && [catch {gate_anchor $name $gate [dict merge $previous $mapped] $use_edge}]} {
            if {[incr waited] > [llength $queue] + 1} {
                if {$use_edge} {
                    error "a1: gate $name joins nothing placed"
                }
                set use_edge 1
            }
            lappend queue $name
            continue
        }
        set waited 0

        # A gate that the change names keeps its instance.
        if {[dict get $gate instance] ne ""} {
            dict set mapped $name [dict get $gate instance]
            if {$final} {
                note [format "spare   %-18s %-5s %-40s taken by name" $name $kind [plain_name [[dict get $gate instance] getName]]]
            }
            continue
        }
        lassign [gate_anchor $name $gate [dict merge $previous $mapped]] x y
        set candidates [free_spares $kind]
        if {$kind eq "inv"} {
            set candidates [concat $candidates [free_spares nand] [free_spares nor]]
        }
        set best ""
        set best_distance 1e9
        foreach inst $candidates {
            if {[dict exists $taken $inst]} continue
            lassign [centre $inst] sx sy
            set distance [expr {hypot($sx - $x, $sy - $y)}]

            # A true inverter is preferred to a joined NAND2 or NOR2 up to
            # 5 um farther away.
            if {$kind eq "inv" && ![string match INV* [[$inst getMaster] getName]]} {
                set distance [expr {$distance + 5.0}]
            }
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "a1: no free spare of kind $kind for $name"
        }
        dict set taken $best 1
        dict set mapped $name $best
        if {!$final} continue

        # An inverter is a NAND2 or NOR2 with both inputs joined where the
        # spare inverters are used up or swept.
        if {$kind eq "inv" && ![string match INV* [[$best getMaster] getName]]} {
            set input [dict get $gate pins A]
            set kind [expr {[string match NAND* [[$best getMaster] getName]] ? "nand" : "nor"}]
            dict set gates $name kind $kind
            dict set gates $name pins [list A $input B $input]
        }
        note [format "spare   %-18s %-5s %-40s %6.1f um from its anchor (%.1f, %.1f)" \
            $name $kind [plain_name [$best getName]] $best_distance $x $y]
    }
    return $mapped
}

# Reconnection, with every net that gains or loses a pin recorded
proc apply_patch {mapped} {
    global gates signals connects
    set changed {}

    # Gate outputs
    dict for {name gate} $gates {
        set inst [dict get $mapped $name]
        set output [output_of $inst]
        set net [$output getNet]
        if {[dict get $gate kind] eq "flop"} {
            dict set signals $name [list $net 0]
        } else {
            $net rename a1_$name
            dict set signals $name [list $net 1]
        }
        dict set changed [$net getName] $net
    }

    # Gate inputs. Spare logic is dont-touch against repair, which also
    # bars reconnection, so the flag is lifted for the edit.
    dict for {name gate} $gates {
        set inst [dict get $mapped $name]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        dict for {pin reference} [dict get $gate pins] {
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            if {$reference in {0 1}} {
                set net [group_tie $inst $reference]
            } else {
                lassign [reference_net $reference] net match
                if {!$match} {
                    error "a1: $name/$pin wants $reference, which has no net of that polarity"
                }
            }
            if {$old eq $net} continue
            $iterm disconnect
            $iterm connect $net
            dict set changed [$old getName] $old
            dict set changed [$net getName] $net
        }
        $inst setDoNotTouch $kept
    }

    # Register pins that the new logic takes over
    foreach move $connects {
        lassign $move register pin signal
        set iterm [[find_register $register] findITerm $pin]
        set old [$iterm getNet]
        lassign [dict get $signals $signal] net
        $iterm disconnect
        $iterm connect $net
        note "connect $register/$pin from [$old getName] to $signal ([$net getName])"
        dict set changed [$old getName] $old
    }
    return $changed
}

# The new logic, simulated from its cut points, must equal the reference.
proc expect {name variables reference} {
    global signals
    lassign [dict get $signals $name] net polarity
    lassign [variable_patterns $variables] size patterns exhaustive
    set mask [expr {(1 << $size) - 1}]
    set leaves [leaf_values $variables $patterns $size]
    set values [simulate [list $net] $leaves $size]
    if {$::random_leaves} {
        error "a1: the cone of $name reaches $::random_leaves nets that are no variable of its check"
    }
    set value [dict get $values $net]
    if {!$polarity} {
        set value [expr {~$value & $mask}]
    }
    set expected [expr {[{*}$reference $patterns $size] & $mask}]
    set how [expr {$exhaustive ? "all $size patterns" : "$size random patterns"}]
    if {$value != $expected} {
        set wrong 0
        set first ""
        for {set i 0} {$i < $size} {incr i} {
            if {(($value ^ $expected) >> $i) & 1} {
                incr wrong
                if {$first eq ""} {
                    set first [lmap {variable bits} $patterns {format "%s=%d" $variable [expr {($bits >> $i) & 1}]}]
                    lappend first "got=[expr {($value >> $i) & 1}]"
                }
            }
        }
        error "a1: $name differs from its reference in $wrong of $size patterns, first at $first"
    }
    note "check   $name equals its reference over $how"
}

# ----------------------------------------------------------------------------
# The level's change
# ----------------------------------------------------------------------------
source $flow_dir/$block_name/a1_eco.tcl

set inverters [add_inverters]
if {$inverters} {
    note "patch   $inverters inverters added for signals that A0 has in the other polarity only"
}
set mapped [map_gates]
set changed [apply_patch $mapped]
a1_checks

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# The changed nets lose their wires, which the router draws again with
# every other wire held.
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set out [open $build_dir/6_1_patch_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $out $name
}
close $out

# Signals that the level names in upper_signals are routed on M6-M7
# (a1_route.tcl).
set out [open $build_dir/6_1_upper_nets.txt w]
if {[info exists upper_signals]} {
    foreach name $upper_signals {
        if {[dict exists $signals $name]} {
            set net [lindex [dict get $signals $name] 0]
        } elseif {[dict exists $gates $name]} {
            set net [$block findNet a1_$name]
        } else {
            error "a1: upper-layer signal $name is neither a signal nor a gate"
        }
        if {![dict exists $changed [$net getName]]} {
            error "a1: signal $name is on [$net getName], which the patch leaves alone"
        }
        puts $out [$net getName]
        note [format "route   %-18s %-10s on M6-M7" $name [$net getName]]
    }
}
close $out
note "patch   [dict size $gates] spare cells used, [dict size $changed] nets to route"

write_db $build_dir/6_1_patch.odb
write_def $build_dir/6_1_patch.def
close $eco_log
