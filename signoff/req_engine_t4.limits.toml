# Sign-off limits of the four-tap derivative of the sparse reflection equalizer
# engine (TAIL_TAPS 4, eight memories), from its specification.
kind = "block"
kit = "asap7"

# Planned size at four tail taps is about 52,000 instances; this is the ceiling.
cells = 104000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Sample intake, west edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Equalized output and status, east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.450]

# Error return, north edge; its source sits across the engine row
[[timing.port]]
name = "err_*"
modes = ["func"]
input_ns = [0.0, 0.550]

# Scan shift at 100 MHz, south edge
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# SRAM power for the static IR analysis
[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram_256x128 = 2.5

# Throughput, latency and adaptation, from FIGURE lines of the workload run
[[goal]]
figure = "bench_segment_cycles"
max = 2200

[[goal]]
figure = "bench_latency_cycles"
max = 160

[[goal]]
figure = "bench_adapt_cycles"
max = 24576

# Outline: the 2:1 rectangle of 54% utilization. Estimate: the two-tap placed
# design (54.3% of 30,717 um2) plus two taps of 533 um2 each (a 128x64
# register file and the tap's cells, from the synthesis areas at two and four
# taps scaled as placed), over 0.54: a core of 256.5 x 128.25 um in a die of
# 258.66 x 130.41 um
[[goal]]
figure = "die_area_um2"
max = 33740
