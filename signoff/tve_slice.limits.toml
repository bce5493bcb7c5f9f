kind = "block"
kit = "asap7"
# planned size, twice the estimate of this level's own instances
cells = 140000

[limits]
# share of the 2.5% static IR limit
ir_drop_pct = 0.75

[routing]
top_layer = "M6"

[power]
# memory power for IR analysis
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeregfile_128x64 = 2.0

# core clock at SS 0.63 V 100 C; hold also at FF
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.680
uncertainty_ns = [0.008, 0.020]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# frozen outline: 105.84 x 241.92 um, from the measured slice area at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 25605.0
