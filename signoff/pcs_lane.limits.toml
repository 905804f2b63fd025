# Lane partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["lane_rx_clk"]
modes = ["func"]
period_ns = 7.999
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Outline at RTL freeze: 52% utilization of the routed partition
[[goal]]
figure = "die_area_um2"
max = 1013000

# Lane clock stop: worst flag delay in core_clk cycles, worst resumption over every event and port
[[goal]]
figure = "bench_stop_flag_max_cycles"
max = 16

[[goal]]
figure = "bench_resume_max_cycles"
max = 2000
