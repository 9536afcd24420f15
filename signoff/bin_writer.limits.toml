kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"

[power]
corner = "FF"

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ctl_clk"
modes = ["func", "capture"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.070]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.1]

[[timing.port]]
name = "prim_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ctl_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.94]
output_ns = [0.0, 0.94]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_beats_per_kcycle"
min = 990

[[goal]]
figure = "bench_peak_prims_per_kcycle"
min = 990
