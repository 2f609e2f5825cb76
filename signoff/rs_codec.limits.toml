kind = "block"
kit = "ihp-sg13g2"
cells = 56000

[timing]
max_delay_ns = 6.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

[[goal]]
figure = "bench_channel_beat_rate_pct"
min = 50
