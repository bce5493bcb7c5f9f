# ============================================================================
# a1_eco.tcl  Slice A1: a zero-length write is out of range
# ============================================================================

# ----------------------------------------------------------------------------
# Signals of A0
# ----------------------------------------------------------------------------
# Token fields in the check cycle, from the side table's read register
signal_register opcode0 {u_side_table.read_entry[152]}
signal_register opcode1 {u_side_table.read_entry[153]}
for {set bit 0} {$bit < 16} {incr bit} {
    signal_register length$bit "u_side_table.read_entry\[$bit\]"
}
signal_register region_page35 {u_side_table.read_entry[119]}
signal_register address47 {u_side_table.read_entry[63]}

# ----------------------------------------------------------------------------
# Zero-length write, check cycle
# ----------------------------------------------------------------------------
# The length bits are ordered by halving their registers' spread again and
# again, so that each pair, quad and octet of the tree below joins
# neighbours and only the two octets travel far.
proc place_order {bits} {
    if {[llength $bits] < 2} {
        return $bits
    }
    set points {}
    foreach bit $bits {
        lappend points [list $bit {*}[centre [find_register "u_side_table.read_entry\[$bit\]"]]]
    }
    set spread {}
    foreach axis {1 2} {
        set values [lsort -real [lmap point $points {lindex $point $axis}]]
        lappend spread [expr {[lindex $values end] - [lindex $values 0]}]
    }
    set axis [expr {[lindex $spread 0] >= [lindex $spread 1] ? 1 : 2}]
    set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [place_order [lrange $sorted 0 $half-1]] [place_order [lrange $sorted $half end]]]
}

# length == 0 as a tree over the inverted length bits, its first level
# beside the length registers
set length_order [place_order {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}]
note "tree    length bits in place order: $length_order"
for {set pair 0} {$pair < 8} {incr pair} {
    gate zero_pair$pair nand [list A ~length[lindex $length_order [expr {2 * $pair}]] \
        B ~length[lindex $length_order [expr {2 * $pair + 1}]]] -anchor inputs
}
for {set quad 0} {$quad < 4} {incr quad} {
    gate zero_quad$quad nor [list A zero_pair[expr {2 * $quad}] B zero_pair[expr {2 * $quad + 1}]]
}
gate zero_octet0 nand {A zero_quad0 B zero_quad1}
gate zero_octet1 nand {A zero_quad2 B zero_quad3}

# The octet whose registers lie farther from the verdict unit's start-page
# registers drives its long wire through a BUFx2 beside it, because a
# NAND2xp5 spare alone is slow on that wire.
proc octet_distance {bits} {
    lassign [centre [find_register {u_verdict_unit.access_start_page[35]}]] x y
    set distance 0.0
    foreach bit $bits {
        lassign [centre [find_register "u_side_table.read_entry\[$bit\]"]] bit_x bit_y
        set distance [expr {$distance + abs($bit_x - $x) + abs($bit_y - $y)}]
    }
    return [expr {$distance / [llength $bits]}]
}
set octet_inputs {zero_octet0 zero_octet1}
set first [octet_distance [lrange $length_order 0 7]]
set second [octet_distance [lrange $length_order 8 15]]
set octet [expr {$first > $second ? 0 : 1}]
gate zero_octet${octet}_repeated buf [list A zero_octet$octet] -anchor inputs
lset octet_inputs $octet zero_octet${octet}_repeated
note [format "tree    octets %.1f um and %.1f um from the verdict unit, zero_octet%d repeated" $first $second $octet]

# The tree's root, the zero-length write NAND2 and the range side's NAND2
# share the spare group that the access side's AOI22 takes beside its
# register, so that only the octets' wires run far.
gate zero_length nor [list A [lindex $octet_inputs 0] B [lindex $octet_inputs 1]] -anchor loads

# opcode == 1 (write), beside the opcode registers and in parallel with
# the length tree
gate write_opcode nor {A ~opcode0 B opcode1} -anchor inputs
gate zero_write_n nand {A zero_length B write_opcode} -anchor access_start35_next

# The range cycle then sees an access start page below the region's, so
# A0's own compare and not-keyed override give bit 4. The access side
# takes the write term one level early through an AOI22 with one side
# held at 1.
gate range_start35_next nand {A ~region_page35 B zero_write_n} -anchor zero_write_n
gate access_start35_next aoi {A1 zero_length A2 write_opcode B1 ~address47 B2 1} -anchor loads
connect u_verdict_unit.range_start_page\[35\] D range_start35_next
connect u_verdict_unit.access_start_page\[35\] D access_start35_next

# ----------------------------------------------------------------------------
# Checks of the new logic from its cut points
# ----------------------------------------------------------------------------
set field_variables {
    opcode0 {register {u_side_table.read_entry[152]} 0}
    opcode1 {register {u_side_table.read_entry[153]} 0}
    length  {register u_side_table.read_entry 16}
    field   {register u_side_table.read_entry 1 FIELD}
}

proc zero_write_reference {patterns size} {
    set value [expr {[dict get $patterns opcode0] & ~[dict get $patterns opcode1]}]
    for {set bit 0} {$bit < 16} {incr bit} {
        set value [expr {$value & ~[dict get $patterns length\[$bit\]]}]
    }
    return [expr {$value & ((1 << $size) - 1)}]
}

proc range_start35_reference {patterns size} {
    return [expr {[dict get $patterns field\[119\]] | [zero_write_reference $patterns $size]}]
}

proc access_start35_reference {patterns size} {
    return [expr {[dict get $patterns field\[63\]] & ~[zero_write_reference $patterns $size]}]
}

proc a1_checks {} {
    global field_variables
    expect range_start35_next [string map {FIELD 119} $field_variables] range_start35_reference
    expect access_start35_next [string map {FIELD 63} $field_variables] access_start35_reference
}
