# Adaptive subspace detector, IHP SG13G2: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size about 32,000 cells; ceiling at twice that
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 117.5 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

# fabric clock, 62.5 MHz, asynchronous to clk
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.25]

# scan shift, 25 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# pixels from the adjacent calibration block
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

# results to the downlink formatter
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

# AHB-Lite on hclk
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]
driver = "sg13g2_buf_4"
load_ff = 15
against = "mean"

# test ports, a quarter of the period each way
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sg13g2_buf_4"
load_ff = 15
against = "mean"

# functional ports during shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sg13g2_buf_4"
load_ff = 15
against = "mean"

# clocks and resets
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15

# eight pixels in at most 10,000 cycles, sustained
[[goal]]
figure = "bench_group_cycles"
max = 10000

# outline fixed at RTL freeze: die 2,347.20 x 1,576.26 um, near 3:2, at the planned utilization
[[goal]]
figure = "die_area_um2"
min = 3699000
max = 3700000
