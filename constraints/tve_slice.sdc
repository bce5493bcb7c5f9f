# ============================================================================
# tve_slice.sdc  Slice constraints, func and shift modes
# ============================================================================
# Times in ps, capacitances in fF.

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "tve_slice.sdc: unknown mode $mode" }

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
set core_period [expr {$mode eq "func" ? 680 : 10000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# Case analysis: func holds both scan inputs low, shift holds both high.
# Capture cycles are timed by the func mode.
set scan_level [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $scan_level [get_ports scan_mode]
set_case_analysis $scan_level [get_ports scan_en]

# With SE held at 1 the timer passes no clock edge through a clock gate, and
# its registers would go untimed in shift. The gate's clock arc does not
# depend on SE, so every clock gate's SE is held at 0 in shift instead.
if {$mode eq "shift"} {
    foreach gate [get_cells -hierarchical *] {
        if {[get_property $gate is_clock_gate]} {
            set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
        }
    }
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they take 10% both ways.
set memories [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# ----------------------------------------------------------------------------
# Dispatch, return and config links
# ----------------------------------------------------------------------------
# Inputs leave top registers in the band below and get the request port's
# share (270 ps); outputs cross the band into the top's staging logic and
# get the verdict port's share (340 ps).
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set link_inputs [get_ports {core_rst_n dispatch_valid dispatch_beat* return_credit config_key_valid config_key_commit
    config_key_domain* config_key_round* config_key_data* config_epoch_*}]
set link_outputs [get_ports {dispatch_credit return_valid return_kind return_beat* config_key_ready config_close}]
set_input_delay {*}$core_outside -max 270 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 340 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
set scan_inputs [get_ports {scan_in scan_en scan_mode}]
set_input_delay {*}$core_outside -max 270 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 340 [get_ports scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out]
