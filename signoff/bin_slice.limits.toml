kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[power]
corner = "FF"
macro_mw = { fakeregfile_128x64 = 2.0, fakeregfile_32x46 = 0.8 }

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.1]
