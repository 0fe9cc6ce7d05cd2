kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.667

# CLOCKS
# fast grade: 150 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# scan capture at the tester's clock, with scan_en free
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# CLOCK AND RESET DRIVERS
[[timing.port]]
name = ["clk", "reg_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["clk", "reg_clk"]
modes = ["capture"]
driver = "sg13g2_buf_8"

# FUNCTIONAL PORTS
[[timing.port]]
name = ["imu_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.65]
output_ns = [0.0, 3.65]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["feat_in_*", "feat_out_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

# scan ports and resets in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.65]
output_ns = [0.0, 3.65]
driver = "sg13g2_buf_2"
load_ff = 20

# SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# SCAN CAPTURE
[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# THROUGHPUT
# a 256-sample window reintegrated within 1.0 ms at 137 MHz
[[goal]]
figure = "bench_window_cycles"
max = 137000

# 360 cycles a sample with four lanes
[[goal]]
figure = "lane_cycles_per_sample"
value = "bench_sample_cycles * bench_lanes"
max = 1440

# OUTLINE
# fixed at RTL freeze: 2,123.52 x 1,326.78 um, 1.6:1, 53% starting utilization
[[goal]]
figure = "die_width_um"
min = 2123.5
max = 2123.6

[[goal]]
figure = "die_height_um"
min = 1326.7
max = 1326.9

[[goal]]
figure = "die_area_um2"
min = 2817000
max = 2818000

# RELEASE GOALS
# power on the workload at the typical corner, with the bench clocked at 150 MHz
[[goal]]
figure = "power_mw"
max = 48

# the memory test of all six SRAMs, as the bench counts it
[[goal]]
figure = "bench_memory_test_cycles"
max = 8000
