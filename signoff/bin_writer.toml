include = "signoff/bin_writer.limits.toml"
design = "designs/bin_writer.json"

[vars]
slice_views = "build/bin_slice/views"

[files]
synth = "build/bin_writer/1_synth.v"
def = "build/bin_writer/6_final.def"
gds = "build/bin_writer/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bin_writer/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bin_writer/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bin_writer/capture.sdc"]

# budgets of the pins in the modes that the limits leave out
[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "prim_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "ctl_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[macro]]
name = "bin_slice"
lef = "$slice_views/bin_slice.lef"
gds = "build/bin_slice/6_final.gds"
lib = { slow = "$slice_views/bin_slice_SS.lib", typical = "$slice_views/bin_slice_TT.lib", fast = "$slice_views/bin_slice_FF.lib" }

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

# the heap interrupt at every frame start with no chunk to hand out, and the
# AXI valids low at every edge while their reset pin is low
[[extra_bench]]
top = "port_rules_tb"
files = ["tb/port_rules_tb.sv"]
plusargs = ["+test=heap_irq", "+test=aresetn"]

[power]
workload = "test=workload"
from_ns = "top_window_from_ns"
to_ns = "top_window_to_ns"
# generated: the bump sources below are written by the floorplan stage's grid
# (flow/bin_writer/grid.tcl, build/bin_writer/2_floorplan.bumps.toml) and
# copied here by make top-bumps; make top-signoff stops where they differ
sources.VDD = [["M9", 17.881, 27.930], ["M9", 11.631, 27.930], ["M9", 5.381, 27.930], ["M9", 17.881, 127.930], ["M9", 11.631, 127.930], ["M9", 5.381, 127.930], ["M9", 17.881, 227.930], ["M9", 11.631, 227.930], ["M9", 5.381, 227.930], ["M9", 17.881, 327.930], ["M9", 11.631, 327.930], ["M9", 5.381, 327.930], ["M9", 67.881, 77.930], ["M9", 61.631, 77.930], ["M9", 55.381, 77.930], ["M9", 67.881, 177.930], ["M9", 61.631, 177.930], ["M9", 55.381, 177.930], ["M9", 67.881, 277.930], ["M9", 61.631, 277.930], ["M9", 55.381, 277.930], ["M9", 117.881, 27.930], ["M9", 111.631, 27.930], ["M9", 105.381, 27.930], ["M9", 117.881, 127.930], ["M9", 111.631, 127.930], ["M9", 105.381, 127.930], ["M9", 117.881, 227.930], ["M9", 111.631, 227.930], ["M9", 105.381, 227.930], ["M9", 117.881, 327.930], ["M9", 111.631, 327.930], ["M9", 105.381, 327.930], ["M9", 167.881, 77.930], ["M9", 161.631, 77.930], ["M9", 155.381, 77.930], ["M9", 167.881, 177.930], ["M9", 161.631, 177.930], ["M9", 155.381, 177.930], ["M9", 167.881, 277.930], ["M9", 161.631, 277.930], ["M9", 155.381, 277.930], ["M9", 217.881, 27.930], ["M9", 211.631, 27.930], ["M9", 205.381, 27.930], ["M9", 217.881, 127.930], ["M9", 211.631, 127.930], ["M9", 205.381, 127.930], ["M9", 217.881, 227.930], ["M9", 211.631, 227.930], ["M9", 205.381, 227.930], ["M9", 217.881, 327.930], ["M9", 211.631, 327.930], ["M9", 205.381, 327.930], ["M9", 267.881, 77.930], ["M9", 261.631, 77.930], ["M9", 255.381, 77.930], ["M9", 267.881, 177.930], ["M9", 261.631, 177.930], ["M9", 255.381, 177.930], ["M9", 267.881, 277.930], ["M9", 261.631, 277.930], ["M9", 255.381, 277.930], ["M9", 317.881, 27.930], ["M9", 311.631, 27.930], ["M9", 305.381, 27.930], ["M9", 317.881, 127.930], ["M9", 311.631, 127.930], ["M9", 305.381, 127.930], ["M9", 317.881, 227.930], ["M9", 311.631, 227.930], ["M9", 305.381, 227.930], ["M9", 317.881, 327.930], ["M9", 311.631, 327.930], ["M9", 305.381, 327.930], ["M9", 367.881, 77.930], ["M9", 361.631, 77.930], ["M9", 355.381, 77.930], ["M9", 367.881, 177.930], ["M9", 361.631, 177.930], ["M9", 355.381, 177.930], ["M9", 367.881, 277.930], ["M9", 361.631, 277.930], ["M9", 355.381, 277.930], ["M9", 417.881, 27.930], ["M9", 411.631, 27.930], ["M9", 405.381, 27.930], ["M9", 417.881, 127.930], ["M9", 411.631, 127.930], ["M9", 405.381, 127.930], ["M9", 417.881, 227.930], ["M9", 411.631, 227.930], ["M9", 405.381, 227.930], ["M9", 417.881, 327.930], ["M9", 411.631, 327.930], ["M9", 405.381, 327.930], ["M9", 467.881, 77.930], ["M9", 461.631, 77.930], ["M9", 455.381, 77.930], ["M9", 467.881, 177.930], ["M9", 461.631, 177.930], ["M9", 455.381, 177.930], ["M9", 467.881, 277.930], ["M9", 461.631, 277.930], ["M9", 455.381, 277.930]]
sources.VSS = [["M9", 21.006, 77.930], ["M9", 14.756, 77.930], ["M9", 8.506, 77.930], ["M9", 21.006, 177.930], ["M9", 14.756, 177.930], ["M9", 8.506, 177.930], ["M9", 21.006, 277.930], ["M9", 14.756, 277.930], ["M9", 8.506, 277.930], ["M9", 71.006, 27.930], ["M9", 64.756, 27.930], ["M9", 58.506, 27.930], ["M9", 71.006, 127.930], ["M9", 64.756, 127.930], ["M9", 58.506, 127.930], ["M9", 71.006, 227.930], ["M9", 64.756, 227.930], ["M9", 58.506, 227.930], ["M9", 71.006, 327.930], ["M9", 64.756, 327.930], ["M9", 58.506, 327.930], ["M9", 121.006, 77.930], ["M9", 114.756, 77.930], ["M9", 108.506, 77.930], ["M9", 121.006, 177.930], ["M9", 114.756, 177.930], ["M9", 108.506, 177.930], ["M9", 121.006, 277.930], ["M9", 114.756, 277.930], ["M9", 108.506, 277.930], ["M9", 171.006, 27.930], ["M9", 164.756, 27.930], ["M9", 158.506, 27.930], ["M9", 171.006, 127.930], ["M9", 164.756, 127.930], ["M9", 158.506, 127.930], ["M9", 171.006, 227.930], ["M9", 164.756, 227.930], ["M9", 158.506, 227.930], ["M9", 171.006, 327.930], ["M9", 164.756, 327.930], ["M9", 158.506, 327.930], ["M9", 221.006, 77.930], ["M9", 214.756, 77.930], ["M9", 208.506, 77.930], ["M9", 221.006, 177.930], ["M9", 214.756, 177.930], ["M9", 208.506, 177.930], ["M9", 221.006, 277.930], ["M9", 214.756, 277.930], ["M9", 208.506, 277.930], ["M9", 271.006, 27.930], ["M9", 264.756, 27.930], ["M9", 258.506, 27.930], ["M9", 271.006, 127.930], ["M9", 264.756, 127.930], ["M9", 258.506, 127.930], ["M9", 271.006, 227.930], ["M9", 264.756, 227.930], ["M9", 258.506, 227.930], ["M9", 271.006, 327.930], ["M9", 264.756, 327.930], ["M9", 258.506, 327.930], ["M9", 321.006, 77.930], ["M9", 314.756, 77.930], ["M9", 308.506, 77.930], ["M9", 321.006, 177.930], ["M9", 314.756, 177.930], ["M9", 308.506, 177.930], ["M9", 321.006, 277.930], ["M9", 314.756, 277.930], ["M9", 308.506, 277.930], ["M9", 371.006, 27.930], ["M9", 364.756, 27.930], ["M9", 358.506, 27.930], ["M9", 371.006, 127.930], ["M9", 364.756, 127.930], ["M9", 358.506, 127.930], ["M9", 371.006, 227.930], ["M9", 364.756, 227.930], ["M9", 358.506, 227.930], ["M9", 371.006, 327.930], ["M9", 364.756, 327.930], ["M9", 358.506, 327.930], ["M9", 421.006, 77.930], ["M9", 414.756, 77.930], ["M9", 408.506, 77.930], ["M9", 421.006, 177.930], ["M9", 414.756, 177.930], ["M9", 408.506, 177.930], ["M9", 421.006, 277.930], ["M9", 414.756, 277.930], ["M9", 408.506, 277.930], ["M9", 471.006, 27.930], ["M9", 464.756, 27.930], ["M9", 458.506, 27.930], ["M9", 471.006, 127.930], ["M9", 464.756, 127.930], ["M9", 458.506, 127.930], ["M9", 471.006, 227.930], ["M9", 464.756, 227.930], ["M9", 458.506, 227.930], ["M9", 471.006, 327.930], ["M9", 464.756, 327.930], ["M9", 458.506, 327.930]]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[32]", "scan_in[33]", "scan_out[32]", "scan_out[33]"]
stage = "layout"
reason = "the top's two chains are stitched after placement, and scan_en only shifts them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctl_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and meets a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ctl_n"]
modes = ["shift", "capture"]
reason = "in test mode the pins bypass the synchronizers, and the tester changes them only while the clocks are stopped"

[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_wlast"]
reason = "every write is one INCR beat of 32 bytes"

[[allow]]
what = "unread_input"
names = ["prim_data[89]", "prim_data[90]", "prim_data[91]", "prim_data[92]", "prim_data[93]", "prim_data[94]", "prim_data[95]"]
reason = "reserved bits of the primitive word"

[[allow]]
what = "unread_input"
names = ["ctl_awaddr[0]", "ctl_awaddr[1]", "ctl_araddr[0]", "ctl_araddr[1]"]
reason = "the registers are 32-bit words, so the byte address bits are not decoded"
