# 175 MHz speed grade of the top: release 1.3's function, core clock at 175 MHz, AXI4-Lite clock at half rate
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 5.714
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 11.428
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "dl*"
modes = ["func"]
input_ns = [0.0, 2.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ul_in*"
modes = ["func"]
input_ns = [0.0, 2.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ul_out*"
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rf_gate*"
modes = ["func"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ft_in*"
modes = ["func"]
input_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ft_out*"
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_synced_carriers"
min = 32

[[goal]]
figure = "bench_missed_switching_points"
max = 0

[[goal]]
figure = "bench_search_cycles"
max = 4500

[[goal]]
figure = "bench_feedthrough_cycles"
min = 3
max = 3

[[goal]]
figure = "bench_uplink_cycles"
max = 4

# Outline: inside the 7 mm2 of the die plan
[[goal]]
figure = "die_area_um2"
max = 7000000
