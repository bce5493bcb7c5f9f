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
# length == 0 as a tree over the inverted length bits
for {set pair 0} {$pair < 8} {incr pair} {
    gate zero_pair$pair nand [list A ~length[expr {2 * $pair}] B ~length[expr {2 * $pair + 1}]]
}
for {set quad 0} {$quad < 4} {incr quad} {
    gate zero_quad$quad nor [list A zero_pair[expr {2 * $quad}] B zero_pair[expr {2 * $quad + 1}]]
}
gate zero_octet0 nand {A zero_quad0 B zero_quad1}
gate zero_octet1 nand {A zero_quad2 B zero_quad3}
gate zero_length nor {A zero_octet0 B zero_octet1}

# opcode == 1 (write)
gate zero_write_n1 nand {A ~opcode1 B zero_length}
gate zero_write nor {A zero_write_n1 B ~opcode0}
gate zero_write_n inv {A zero_write}

# The range cycle then sees an access start page below the region's, so
# A0's own compare and not-keyed override give bit 4.
gate range_start35_next nand {A ~region_page35 B zero_write_n}
gate access_start35_next nor {A ~address47 B zero_write}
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
