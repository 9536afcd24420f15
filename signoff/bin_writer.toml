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

[power]
workload = "test=workload"
from_ns = "top_window_from_ns"
to_ns = "top_window_to_ns"
sources.VDD = [["M9", 32.673, 20.530], ["M9", 26.423, 20.530], ["M9", 20.173, 20.530], ["M9", 32.673, 120.530], ["M9", 26.423, 120.530], ["M9", 20.173, 120.530], ["M9", 32.673, 220.530], ["M9", 26.423, 220.530], ["M9", 20.173, 220.530], ["M9", 82.673, 70.530], ["M9", 76.423, 70.530], ["M9", 70.173, 70.530], ["M9", 82.673, 170.530], ["M9", 76.423, 170.530], ["M9", 70.173, 170.530], ["M9", 82.673, 270.530], ["M9", 76.423, 270.530], ["M9", 70.173, 270.530], ["M9", 132.673, 20.530], ["M9", 126.423, 20.530], ["M9", 120.173, 20.530], ["M9", 132.673, 120.530], ["M9", 126.423, 120.530], ["M9", 120.173, 120.530], ["M9", 132.673, 220.530], ["M9", 126.423, 220.530], ["M9", 120.173, 220.530], ["M9", 182.673, 70.530], ["M9", 176.423, 70.530], ["M9", 170.173, 70.530], ["M9", 182.673, 170.530], ["M9", 176.423, 170.530], ["M9", 170.173, 170.530], ["M9", 182.673, 270.530], ["M9", 176.423, 270.530], ["M9", 170.173, 270.530], ["M9", 232.673, 20.530], ["M9", 226.423, 20.530], ["M9", 220.173, 20.530], ["M9", 232.673, 120.530], ["M9", 226.423, 120.530], ["M9", 220.173, 120.530], ["M9", 232.673, 220.530], ["M9", 226.423, 220.530], ["M9", 220.173, 220.530], ["M9", 282.673, 70.530], ["M9", 276.423, 70.530], ["M9", 270.173, 70.530], ["M9", 282.673, 170.530], ["M9", 276.423, 170.530], ["M9", 270.173, 170.530], ["M9", 282.673, 270.530], ["M9", 276.423, 270.530], ["M9", 270.173, 270.530], ["M9", 332.673, 20.530], ["M9", 326.423, 20.530], ["M9", 320.173, 20.530], ["M9", 332.673, 120.530], ["M9", 326.423, 120.530], ["M9", 320.173, 120.530], ["M9", 332.673, 220.530], ["M9", 326.423, 220.530], ["M9", 320.173, 220.530], ["M9", 382.673, 70.530], ["M9", 376.423, 70.530], ["M9", 370.173, 70.530], ["M9", 382.673, 170.530], ["M9", 376.423, 170.530], ["M9", 370.173, 170.530], ["M9", 382.673, 270.530], ["M9", 376.423, 270.530], ["M9", 370.173, 270.530]]
sources.VSS = [["M9", 35.798, 70.530], ["M9", 29.548, 70.530], ["M9", 23.298, 70.530], ["M9", 35.798, 170.530], ["M9", 29.548, 170.530], ["M9", 23.298, 170.530], ["M9", 35.798, 270.530], ["M9", 29.548, 270.530], ["M9", 23.298, 270.530], ["M9", 85.798, 20.530], ["M9", 79.548, 20.530], ["M9", 73.298, 20.530], ["M9", 85.798, 120.530], ["M9", 79.548, 120.530], ["M9", 73.298, 120.530], ["M9", 85.798, 220.530], ["M9", 79.548, 220.530], ["M9", 73.298, 220.530], ["M9", 135.798, 70.530], ["M9", 129.548, 70.530], ["M9", 123.298, 70.530], ["M9", 135.798, 170.530], ["M9", 129.548, 170.530], ["M9", 123.298, 170.530], ["M9", 135.798, 270.530], ["M9", 129.548, 270.530], ["M9", 123.298, 270.530], ["M9", 185.798, 20.530], ["M9", 179.548, 20.530], ["M9", 173.298, 20.530], ["M9", 185.798, 120.530], ["M9", 179.548, 120.530], ["M9", 173.298, 120.530], ["M9", 185.798, 220.530], ["M9", 179.548, 220.530], ["M9", 173.298, 220.530], ["M9", 235.798, 70.530], ["M9", 229.548, 70.530], ["M9", 223.298, 70.530], ["M9", 235.798, 170.530], ["M9", 229.548, 170.530], ["M9", 223.298, 170.530], ["M9", 235.798, 270.530], ["M9", 229.548, 270.530], ["M9", 223.298, 270.530], ["M9", 285.798, 20.530], ["M9", 279.548, 20.530], ["M9", 273.298, 20.530], ["M9", 285.798, 120.530], ["M9", 279.548, 120.530], ["M9", 273.298, 120.530], ["M9", 285.798, 220.530], ["M9", 279.548, 220.530], ["M9", 273.298, 220.530], ["M9", 335.798, 70.530], ["M9", 329.548, 70.530], ["M9", 323.298, 70.530], ["M9", 335.798, 170.530], ["M9", 329.548, 170.530], ["M9", 323.298, 170.530], ["M9", 335.798, 270.530], ["M9", 329.548, 270.530], ["M9", 323.298, 270.530], ["M9", 385.798, 20.530], ["M9", 379.548, 20.530], ["M9", 373.298, 20.530], ["M9", 385.798, 120.530], ["M9", 379.548, 120.530], ["M9", 373.298, 120.530], ["M9", 385.798, 220.530], ["M9", 379.548, 220.530], ["M9", 373.298, 220.530]]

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
what = "constant_output"
names = ["ctl_bresp[0]", "ctl_rresp[0]"]
reason = "the control port answers OKAY or SLVERR, whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["prim_data[89]", "prim_data[90]", "prim_data[91]", "prim_data[92]", "prim_data[93]", "prim_data[94]", "prim_data[95]"]
reason = "reserved bits of the primitive word"

[[allow]]
what = "unread_input"
names = ["ctl_awaddr[0]", "ctl_awaddr[1]", "ctl_araddr[0]", "ctl_araddr[1]"]
reason = "the registers are 32-bit words, so the byte address bits are not decoded"
