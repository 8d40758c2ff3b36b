kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.3
uncertainty_ns = [0.05, 0.219]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["xcvr0_*", "xcvr1_*"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = ["host0_*", "host1_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15.0

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[goal]]
figure = "bench_stream_permille"
min = 1000

[[goal]]
figure = "bench_credit_loop_cycles"
max = 4

# Outline fixed at RTL freeze: die 2202.08 x 1573.58 um (1.4:1, 53% starting utilization)
[[goal]]
figure = "die_area_um2"
min = 3465100
max = 3465200
