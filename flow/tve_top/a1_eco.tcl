# ============================================================================
# a1_eco.tcl  Top A1: sticky stale-epoch bit, STATUS bit 17
# ============================================================================

# ----------------------------------------------------------------------------
# Command at the head of the ring's crossing FIFO
# ----------------------------------------------------------------------------
set fifo u_control.u_command_fifo

# Word bits of the command at the FIFO's read pointer, over the variables
# select[0..1] (the pointer) and word0..word3 (the entries)
proc command_bit {patterns size bit} {
    set mask [expr {(1 << $size) - 1}]
    set low [dict get $patterns select\[0\]]
    set high [dict get $patterns select\[1\]]
    set value 0
    for {set entry 0} {$entry < 4} {incr entry} {
        set chosen [expr {(($entry & 1) ? $low : ~$low) & (($entry & 2) ? $high : ~$high)}]
        set value [expr {$value | ($chosen & [dict get $patterns word$entry\[$bit\]])}]
    }
    return [expr {$value & $mask}]
}

# Variables of the command's bits from first to first + width - 1
proc command_variables {first width} {
    global fifo
    set variables [list select [list register $fifo.read_binary 2]]
    for {set entry 0} {$entry < 4} {incr entry} {
        lappend variables word$entry [list register "$fifo.storage\[$entry\]" $width $first]
    }
    return $variables
}

proc address_bit_reference {bit} {
    return [list apply {{bit patterns size} {command_bit $patterns $size $bit}} $bit]
}

for {set bit 0} {$bit < 4} {incr bit} {
    signal_function address$bit u_control.u_reg_block.* [command_variables [expr {32 + $bit}] 1] \
        [address_bit_reference [expr {32 + $bit}]]
}

proc address_high_zero {patterns size} {
    set value [expr {(1 << $size) - 1}]
    for {set bit 36} {$bit < 40} {incr bit} {
        set value [expr {$value & ~[command_bit $patterns $size $bit]}]
    }
    return [expr {$value & ((1 << $size) - 1)}]
}
signal_function address_high_zero u_control.u_reg_block.* [command_variables 36 4] address_high_zero

signal_function write u_control.u_reg_block.* [command_variables 40 1] [address_bit_reference 40]

# Read pointer decoded, for bit 17 of the command word
proc select_reference {entry patterns size} {
    set low [dict get $patterns select\[0\]]
    set high [dict get $patterns select\[1\]]
    return [expr {(($entry & 1) ? $low : ~$low) & (($entry & 2) ? $high : ~$high) & ((1 << $size) - 1)}]
}
for {set entry 0} {$entry < 4} {incr entry} {
    signal_function select$entry u_control.u_reg_block.* [list select [list register $fifo.read_binary 2]] \
        [list apply {{entry patterns size} {select_reference $entry $patterns $size}} $entry]
    signal_register word${entry}_17 "$fifo.storage\[$entry\]\[17\]"
}

# A command taken by the register block: the FIFO holds one, the crossing
# runs, and no answer or key write is pending
set take_variables [list \
    state   [list register u_control.u_handshake.core_state 3] \
    reset   [list register u_control.u_core_reset_sync.reset_out 0] \
    gray    [list register $fifo.read_gray 3] \
    synced  [list register $fifo.u_write_pointer_sync.stage2 3] \
    answer  [list register u_control.u_reg_block.response_pending 0] \
    key     [list register u_control.u_reg_block.key_pending 0]]

proc take_reference {patterns size} {
    set mask [expr {(1 << $size) - 1}]
    foreach name {state gray synced} {
        for {set bit 0} {$bit < 3} {incr bit} {
            set $name$bit [dict get $patterns $name\[$bit\]]
        }
    }
    set run [expr {~$state0 & ~$state1 & ~$state2 & ~[dict get $patterns reset]}]
    set clear [expr {~$state2 & $state1}]
    set empty [expr {~($gray0 ^ $synced0) & ~($gray1 ^ $synced1) & ~($gray2 ^ $synced2)}]
    set ready [expr {~[dict get $patterns answer] & ~[dict get $patterns key]}]
    return [expr {$run & ~$clear & ~$empty & $ready & $mask}]
}
signal_function take u_control.u_reg_block.* $take_variables take_reference

proc reset_reference {patterns size} {
    return [dict get $patterns reset]
}
signal_function core_reset u_control.u_reg_block.* {reset {register u_control.u_core_reset_sync.reset_out 0}} reset_reference

# ----------------------------------------------------------------------------
# Verdict presented with the stale-epoch bit
# ----------------------------------------------------------------------------
signal_port verdict_valid verdict_valid
signal_port stale_code {verdict_data[193]}

# ----------------------------------------------------------------------------
# STATUS bit 17 in A0
# ----------------------------------------------------------------------------
# A0 reads the bit as a constant, through the response word's bit 17
# register, which other registers' bit 17 keeps in the netlist. A1's RTL
# takes the spare flop below by its name, so the ECO takes the same cell.
signal_pin read_word17 u_control.u_reg_block.response_word\[17\] D
set stale_flop [$block findInst u_spare_regs0.u_flop_0]
if {$stale_flop eq "NULL" || ![tie_net [[$stale_flop findITerm D] getNet]]} {
    error "a1: the spare flop u_spare_regs0.u_flop_0 is missing or already in use"
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# STATUS address (1)
gate address_low_zero32 nor {A address3 B address2}
gate address_low_one nor {A address1 B ~address0}
gate address_low_n nand {A address_low_zero32 B address_low_one}
gate status_address nor {A address_low_n B ~address_high_zero}

# Command word bit 17 at the read pointer, as two halves
gate word17_low oai {A1 ~select0 A2 ~word0_17 B1 ~select1 B2 ~word1_17}
gate word17_high oai {A1 ~select2 A2 ~word2_17 B1 ~select3 B2 ~word3_17}

# Clear: a taken write of STATUS with bit 17 set
gate write_taken_n nand {A take B write}
gate clear_n aoi {A1 status_address A2 word17_low B1 status_address B2 word17_high}
gate clear nor {A write_taken_n B clear_n}

# A flop far from the register block gets the clear through a pair of
# inverters for every 50 um, since a spare NOR2 alone drives that wire too
# slowly for the crossing's limit.
lassign [centre $stale_flop] flop_x flop_y
lassign [centre [find_register u_control.u_reg_block.response_word\[17\]]] block_x block_y
set clear_at_flop clear
set pairs [expr {int(hypot($flop_x - $block_x, $flop_y - $block_y) / 50.0)}]
for {set pair 0} {$pair < $pairs} {incr pair} {
    gate clear_repeat${pair}_n inv [list A $clear_at_flop]
    gate clear_repeat$pair inv [list A clear_repeat${pair}_n]
    set clear_at_flop clear_repeat$pair
}

# Sticky bit: next = ~reset & (set | (stale & ~clear)), so that the set,
# the latest input, passes only its NAND and the AOI into the flop
gate stale_seen flop {D stale_seen_next} -instance $stale_flop
# The set gate's two inputs come from the verdict ports' BUFx3 buffers at
# the east edge, 200 to 225 um of wire from the flop; verdict_data[193]'s
# buffer also drives 47 um of wire to its pin. Spare inverters are x1, and
# one that drives 50 um of wire costs 120 to 160 ps, so each input passes
# a spare BUFx2 at 45% of the way from its own port buffer to the flop and
# then two inverters at 80 and 90%: the port buffer and the BUFx2 each
# drive about 100 um on M6-M7, below the cells' 320 ps slew limit at SS,
# and the inverters about 25 um each.
set upper_signals {verdict_valid stale_code}
foreach signal {verdict_valid stale_code} {
    lassign [centre [[driver_of [lindex [dict get $signals $signal] 0]] getInst]] port_x port_y
    set input $signal
    foreach step {0 1 2} share {0.45 0.8 0.9} kind {buf inv inv} {
        set at [list [expr {$port_x + ($flop_x - $port_x) * $share}] \
            [expr {$port_y + ($flop_y - $port_y) * $share}]]
        gate ${signal}_repeat$step $kind [list A $input] -anchor $at
        set input ${signal}_repeat$step
        lappend upper_signals $input
    }
}
gate stale_set_n nand {A verdict_valid_repeat2 B stale_code_repeat2} -anchor loads
gate stale_kept_n nand [list A stale_seen B ~$clear_at_flop]
gate stale_seen_next aoi {A1 stale_set_n A2 stale_kept_n B1 core_reset B2 1}

# Read path into the response word's bit 17. A0's read multiplexer gives
# the latest input, so the gate goes beside the register that it drives.
# Both A pins take the inverted bit: a spare's A2 left on its tie-low net
# keeps an M2 stub beside A1's pin, whose end-of-line spacing leaves the
# new net no way in.
gate status_read_n nand {A status_address B stale_seen}
gate read_taken_n nand {A take B ~write}
gate read_word17_a1 oai {A1 ~read_word17 A2 ~read_word17 B1 status_read_n B2 read_taken_n} -anchor loads
connect u_control.u_reg_block.response_word\[17\] D read_word17_a1

# ----------------------------------------------------------------------------
# Checks of the new logic from its cut points
# ----------------------------------------------------------------------------
proc a1_checks {} {
    global fifo clear_at_flop
    set variables [list take {signal take 0} write {signal write 0} high_zero {signal address_high_zero 0} \
        select [list register $fifo.read_binary 2]]
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend variables address$bit [list signal address$bit 0]
    }
    for {set entry 0} {$entry < 4} {incr entry} {
        lappend variables word$entry [list register "$fifo.storage\[$entry\]" 1 17]
    }
    expect clear $variables clear_reference
    expect stale_seen_next [list \
        reset {signal core_reset 0} \
        valid {signal verdict_valid 0} \
        code  {signal stale_code 0} \
        state {signal stale_seen 0} \
        clear [list signal $clear_at_flop 0]] next_reference
    expect read_word17_a1 [concat $variables {
        old    {signal read_word17 0}
        state  {signal stale_seen 0}
    }] read_reference
}

proc clear_reference {patterns size} {
    set one [expr {[dict get $patterns address0] & ~[dict get $patterns address1] & ~[dict get $patterns address2] \
        & ~[dict get $patterns address3] & [dict get $patterns high_zero]}]
    set word [command_bit $patterns $size 17]
    return [expr {[dict get $patterns take] & [dict get $patterns write] & $one & $word & ((1 << $size) - 1)}]
}

proc next_reference {patterns size} {
    set set [expr {[dict get $patterns valid] & [dict get $patterns code]}]
    set keep [expr {[dict get $patterns state] & ~[dict get $patterns clear]}]
    return [expr {~[dict get $patterns reset] & ($set | $keep) & ((1 << $size) - 1)}]
}

proc read_reference {patterns size} {
    set one [expr {[dict get $patterns address0] & ~[dict get $patterns address1] & ~[dict get $patterns address2] \
        & ~[dict get $patterns address3] & [dict get $patterns high_zero]}]
    set read [expr {[dict get $patterns take] & ~[dict get $patterns write] & $one & [dict get $patterns state]}]
    return [expr {([dict get $patterns old] | $read) & ((1 << $size) - 1)}]
}
