# Hokkaido-NR, 1.5 GHz grade: the specification's limits for the flat block

kind = "block"
kit = "asap7"

# planned 82,000 placed cells; ceiling at twice that
cells = 164000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static drop assumes these macro powers
[power]
macro_mw = { fakeram_256x64 = 1.2, fakeram7_128x64 = 0.6 }

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6667

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 5.0

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.022]

# ports
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.25]

[[timing.port]]
name = ["feat_*", "gain_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# throughput: one frame in 131,072 / COLUMNS cycles (16,384 at eight columns)
[[goal]]
figure = "frame_cycles_times_columns"
value = "bench_frame_cycles * bench_columns"
max = 131072

# frequency recurrence round trip, measured with no contention
[[goal]]
figure = "bench_recurrence_cycles"
max = 22

# outline fixed at RTL freeze: the L of a 380.16 x 190.08 um bounding box less its
# upper-right quarter; the figure is the bounding box's area
[[goal]]
figure = "die_area_um2"
min = 72260
max = 72262
