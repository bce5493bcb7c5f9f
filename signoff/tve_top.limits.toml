kind = "block"
kit = "asap7"
# planned size, twice the estimate of this level's own instances
cells = 56000

[limits]
# share of the 2.5% static IR limit
ir_drop_pct = 1.75

[routing]
top_layer = "M7"

[power]
# memory power for IR analysis
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_32x46 = 2.0

# core clock at SS 0.63 V 100 C; hold also at FF
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.680
uncertainty_ns = [0.008, 0.020]

# register ring, asynchronous to the core clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# request port, RX parser abuts
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

# verdict port, DMA engine across the die
[[timing.port]]
name = "verdict_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# register ring ports
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

# every other port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

# throughput, from the workload run's line FIGURE tokens_per_kcycle N
[[goal]]
figure = "bench_tokens_per_kcycle"
min = 1000

# request to verdict without contention, from FIGURE latency_cycles N
[[goal]]
figure = "bench_latency_cycles"
max = 160

# frozen outline: 570.24 x 285.12 um, twice as wide as tall, four slices above the south band
[[goal]]
figure = "die_area_um2"
max = 162587.0
