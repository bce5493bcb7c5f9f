# ============================================================================
# tve_top.sdc  Top constraints, func and shift modes
# ============================================================================
# Times in ps, capacitances in fF.

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "tve_top.sdc: unknown mode $mode" }

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
set core_period [expr {$mode eq "func" ? 680 : 10000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# ring_clk
# ----------------------------------------------------------------------------
set ring_period [expr {$mode eq "func" ? 5000 : 10000}]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 20 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Ring and core crossings
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Every path between them enters a two-flop
# synchroniser or a FIFO word read only after its Gray pointer has been
# synchronised, so each is bounded to one core period and exempt from hold.
set crossing_bound 680
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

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
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# Clock tree slew, at every corner, measured by the clock report
set_max_transition 60 -clock_path [all_clocks]

set_load 2.0 [all_outputs]
set_load 5.0 [get_ports {verdict_valid verdict_data[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Request port (west)
# ----------------------------------------------------------------------------
set_input_delay {*}$core_outside -max 270 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core_outside -max 270 [get_ports req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req_ready]

# ----------------------------------------------------------------------------
# Verdict port (east)
# ----------------------------------------------------------------------------
set_input_delay {*}$core_outside -max 340 [get_ports verdict_ready]
set_input_delay {*}$core_outside -min 0 [get_ports verdict_ready]
set_output_delay {*}$core_outside -max 340 [get_ports {verdict_valid verdict_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {verdict_valid verdict_data[*]}]

# ----------------------------------------------------------------------------
# Register ring (north)
# ----------------------------------------------------------------------------
set_input_delay {*}$ring_outside -max 2200 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 2200 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# ----------------------------------------------------------------------------
# Resets (south)
# ----------------------------------------------------------------------------
# Both reset pins are asynchronous and feed only their synchroniser's first
# stage, so they get a bound of one core period and no hold check. The input
# delay only gives the bound a start.
set reset_pins [get_ports {core_rst_n ring_rst_n}]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# ----------------------------------------------------------------------------
# Scan ports (south)
# ----------------------------------------------------------------------------
# Chains 0 to 4 shift on core_clk, chain 5 on ring_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_en scan_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core_outside -max 270 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 340 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 2200 [get_ports {scan_in[5]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$ring_outside -max 2200 [get_ports {scan_out[5]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[5]}]
