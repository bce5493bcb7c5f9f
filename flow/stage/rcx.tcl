# ============================================================================
# rcx.tcl  Extraction of a routed level from its DEF, as sign-off extracts
# ============================================================================
# The router's own extraction writes each wire as a fine chain, and on the
# long nets of the top's clock trunks its slews read up to 10 ps under those
# that sign-off's extraction gives on the same layout. Where slew is
# judged against a limit, in the top's clock ECO and in the clock report,
# the layout is extracted here instead: this OpenROAD session reads the DEF,
# gives every cut layer the resistance that the platform's setRC.tcl gives
# its vias, and extracts with the platform's pattern rules, one process
# corner, as sign-off does for ASAP7.
#
# Environment: LEFS (technology LEF first), DEF, SPEF (written), PLATFORM_DIR.

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set tech [ord::get_db_tech]
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $rc] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohms]} {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { error "rcx: no cut layer $name in the technology LEF" }
        # setRC.tcl is in the library's kOhm, the database in Ohm
        $layer setResistance [expr {$kohms * 1000.0}]
        incr cuts
    }
}
close $rc
if {$cuts == 0} { error "rcx: no via resistance read from setRC.tcl" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
puts "rcx: $cuts cut layers set, [file size $::env(SPEF)] bytes of SPEF"
