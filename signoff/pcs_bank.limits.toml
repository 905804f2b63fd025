# Bank (top level): the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 29000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["lane*_rx_clk"]
modes = ["func"]
period_ns = 7.999
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# SerDes receive words: stable 2.8 to 8.8 ns after the lane clock at the pin
[[timing.port]]
name = ["lane*_rx_word"]
modes = ["func"]
input_ns = [0.8, 2.8]
against = "pin"

# SerDes transmit words on core_clk
[[timing.port]]
name = ["lane*_tx_word"]
modes = ["func"]
output_ns = [-0.3, 2.8]
against = "mean"

# GMII and timestamp sideband
[[timing.port]]
name = ["gmii_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "mean"

# Register port on reg_clk, whose neighbour is not balanced to this block
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
against = "pin"

# Time of day
[[timing.port]]
name = ["tod"]
modes = ["func"]
input_ns = [0.0, 3.6]
against = "mean"

# Every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Sustained workload: bytes a port moves per core_clk cycle within frames, worst port and direction
[[goal]]
figure = "bench_port_bytes_per_cycle"
min = 1.0

# Outline at RTL freeze: 54% utilization of the routed bank
[[goal]]
figure = "die_area_um2"
max = 5449500

# Transmit latency, east pin to west pin, in core_clk cycles
[[goal]]
figure = "bench_tx_latency_cycles"
max = 8

# Lane clock stop: worst flag delay in core_clk cycles, worst resumption over every event and port
[[goal]]
figure = "bench_stop_flag_max_cycles"
max = 16

[[goal]]
figure = "bench_resume_max_cycles"
max = 2000
