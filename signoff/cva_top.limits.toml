kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 4.0

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# voxel input, west edge
[[timing.port]]
name = ["vin_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# weight stream, west edge
[[timing.port]]
name = ["wgt_*"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

# voxel output, east edge
[[timing.port]]
name = ["vout_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# ahb-lite, north edge
[[timing.port]]
name = ["cfg_*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# test access
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# sustained workload
[[goal]]
figure = "bench_cycles_per_block"
max = 128

# outline at RTL freeze, 46% utilization
[[goal]]
figure = "die_area_um2"
max = 187850
