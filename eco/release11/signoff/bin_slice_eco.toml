include = "signoff/bin_slice.limits.toml"
name = "bin_slice-eco"
design = "designs/bin_slice_eco.json"

[files]
synth = "build/bin_slice_eco/1_synth.v"
def = "build/bin_slice_eco/6_final.def"
gds = "build/bin_slice_eco/6_final.gds"

# the functional ECO starts from the frozen slice's routed layout; the top
# places the slice by its pins and outline
[frozen]
start = "build/bin_slice/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the slice is a functional ECO of the routed, frozen slice, and the top's layout does not move"

[[mode]]
name = "func"
sdc = ["constraints/bin_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bin_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bin_slice/capture.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "capture"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "build/lib/fakeregfile_32x46.lib" }
model = ["rtl/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/lib/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.v"]

[power]
workload = "test=workload"
from_ns = "slice_window_from_ns"
to_ns = "slice_window_to_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the four chains are stitched after placement, and scan_en only shifts them"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no clock multiplexer or reset bypass of its own; the port stays so that every hardened level carries the test controls"

# the rate of boxes that rotate over several rows, at slice level
[[extra_bench]]
top = "slice_rate_tb"
files = ["tb/slice_rate_tb.sv"]
plusargs = ["+case=step4_rows3", "+case=step3_rows3", "+case=step4_rows2", "+case=step3_rows2",
            "+case=lanes_in_step", "+case=lane0_in_step", "+case=repeated"]

[[goal]]
figure = "bench_min_rotation_prims_per_kcycle"
min = 990
