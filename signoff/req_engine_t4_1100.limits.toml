# Sign-off limits of the 1.1 GHz grade of the four-tap derivative of the
# sparse reflection equalizer engine (TAIL_TAPS 4, eight memories), from its
# specification. Only the functional clock is faster: ports, clock entry,
# uncertainty, scan shift, layers, IR drop and outline are those of the
# 1.0 GHz derivative.
kind = "block"
kit = "asap7"

# Planned size at four tail taps is about 52,000 instances; this is the ceiling.
cells = 104000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 1.1 GHz: the period is rounded down to the picosecond
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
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

# Port budgets stay absolute: the top's launching flops and wires are no
# faster in this grade, so the whole gain in period is taken inside the block.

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

# SRAM power for the static IR analysis: the specification's figures at
# 1.0 GHz (1.5 mW per 128x64 and 256x64, 2.5 mW per 256x128), scaled by the
# clock to 1.1 GHz
[power]
macro_mw.fakeregfile_128x64 = 1.65
macro_mw.fakeram_256x64 = 1.65
macro_mw.fakeram_256x128 = 2.75

# Throughput, latency and adaptation in cycles, from FIGURE lines of the
# workload run; the grade keeps the 1.0 GHz engine's cycle behaviour
[[goal]]
figure = "bench_segment_cycles"
max = 2200

[[goal]]
figure = "bench_latency_cycles"
max = 160

[[goal]]
figure = "bench_adapt_cycles"
max = 24576

# Outline: the 1.0 GHz derivative's die of 258.66 x 130.41 um, so that the
# top can place either grade in the same slot
[[goal]]
figure = "die_area_um2"
max = 33740
