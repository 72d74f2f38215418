# Bukoba-DRW limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size ceiling: twice the 32,000-cell estimate
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.2727

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

# scan shift at 25 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "apb_pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# block input, west edge
[[timing.port]]
name = ["in_valid", "in_data*", "in_hdr*"]
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [0.0, 2.9]

# write port, east edge
[[timing.port]]
name = ["wr_valid", "wr_addr*", "wr_data*"]
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["wr_ready"]
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["wr_valid", "wr_addr*", "wr_data*"]
load_ff = 20.0

# APB, north edge
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# scan ports in functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput: one block per 32/LANES cycles, LANES from 2 to 4
[[goal]]
figure = "bench_lanes"
min = 2
max = 4

[[goal]]
figure = "lane_cycles_per_block"
value = "bench_block_cycles * bench_lanes"
max = 32.0

# outline fixed at RTL freeze: 1655.64 x 1103.76 um, 3:2 at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1827430
