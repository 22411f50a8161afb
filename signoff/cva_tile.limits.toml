kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline at RTL freeze, 58% utilization
[[goal]]
figure = "die_area_um2"
max = 6875
