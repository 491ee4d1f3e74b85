kind = "block"
kit = "ihp-sg13g2"
cells = 64000  # ceiling, twice the planned 32,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 11.428
uncertainty_ns = [0.05, 0.34]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.34]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.34]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.34]

# port budgets by interface and mode
[[timing.port]]
name = ["inc_*"]
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

[[timing.port]]
name = ["tile_*"]
modes = ["func"]
input_ns = [0.0, 5.7]
output_ns = [0.0, 5.7]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput
[[goal]]
figure = "bench_sweep_cycles"
max = 4112

[[goal]]
figure = "bench_frame_cycles"
max = 32768

# the compact derivative's outline: the bank block, its channel and the east end
[[goal]]
figure = "die_area_um2"
max = 7100000

# workload power at the typical corner, 10% under the compact derivative's 55.51 mW
[[goal]]
figure = "power_mw"
max = 50.0
