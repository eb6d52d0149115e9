kind = "block"
kit = "asap7"
cells = 28000

[timing]
max_slew_ns = 0.120

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.005, 0.035]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.005, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.035]

[[timing.port]]
name = "lnk*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "pln*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "hlth_*"
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_gbps_per_port"
min = 230.0

[[goal]]
figure = "bench_head_latency_cycles"
max = 9

[[goal]]
figure = "die_area_um2"
max = 68600.0
