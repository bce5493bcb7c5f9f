# ============================================================================
# make_bad.tcl  Routed DEF with one net's wiring removed
# ============================================================================

set good_def $::env(BAD_GOOD_DEF)
set bad_def  $::env(BAD_DEF)

foreach lef $::env(BAD_LEFS) {
    read_lef $lef
}
read_def $good_def

# First routed signal net of two or more pins, in DEF order
set chosen ""
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} continue
    set chosen $net
    break
}
if {$chosen eq ""} {
    error "make_bad: no routed signal net in $good_def"
}

odb::dbWire_destroy [$chosen getWire]
puts "BAD_NET [$chosen getName]"
write_def $bad_def
