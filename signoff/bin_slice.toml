include = "signoff/bin_slice.limits.toml"
design = "designs/bin_slice.json"

[files]
synth = "build/bin_slice/1_synth.v"
def = "build/bin_slice/6_final.def"
gds = "build/bin_slice/6_final.gds"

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

# the rate of boxes that rotate over several rows, at slice level; its
# figure is read by make check-slice-rate
[[extra_bench]]
top = "slice_rate_tb"
files = ["tb/slice_rate_tb.sv"]
plusargs = ["+case=step4_rows3", "+case=step3_rows3", "+case=step4_rows2", "+case=step3_rows2",
            "+case=lanes_in_step", "+case=lane0_in_step", "+case=repeated"]

# the same cases with the drain credits held back in bursts, so that the
# staging slots fill and the holds at issue bind
[[extra_bench]]
top = "slice_stall_tb"
files = ["tb/slice_rate_tb.sv", "tb/slice_stall_tb.sv"]
plusargs = ["+case=step4_rows3", "+case=step3_rows3", "+case=step4_rows2", "+case=step3_rows2",
            "+case=lanes_in_step", "+case=lane0_in_step", "+case=repeated"]
