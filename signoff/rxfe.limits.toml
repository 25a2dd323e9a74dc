# rxfe targets from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# same clock at the scan shift rate
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# samples, left edge
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.75]
driver = "sg13g2_buf_2"
load_ff = 20

# tones to the demapper and its ready, right edge
[[timing.port]]
name = ["tone_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20

# command and status streams, top edge
[[timing.port]]
name = ["cmd_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]
driver = "sg13g2_buf_2"
load_ff = 20

# scan and BIST ports, bottom edge, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_2"
load_ff = 20

# throughput in the sustained workload: 56 tones per 480-cycle symbol
[[goal]]
figure = "bench_symbol_cycles"
max = 480

[[goal]]
figure = "bench_symbol_tones"
min = 56

# image rejection after 4,000 samples of tracking
[[goal]]
figure = "bench_image_rejection_db"
min = 40

# outline frozen with the RTL: 1762.08 x 1258.74 um die, 53% utilization at the start of placement
[[goal]]
figure = "die_area_um2"
min = 2218000
max = 2218001
