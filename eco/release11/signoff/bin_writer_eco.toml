include = "signoff/bin_writer.limits.toml"
name = "bin_writer-eco"
design = "designs/bin_writer_eco.json"

# the top's own layout with the slice after its functional ECO: the slice's
# GDS in the merge, its views in timing and its sign-off in the levels check
[vars]
slice_views = "build/bin_slice_eco/views"

[files]
synth = "build/bin_writer/1_synth.v"
def = "build/bin_writer/6_final.def"
gds = "build/bin_writer_eco/6_final.gds"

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
gds = "build/bin_slice_eco/6_final.gds"
report = "build/signoff/bin_slice-eco/report.json"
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
# generated: the bump sources below are written by the floorplan stage's grid
# (flow/bin_writer/grid.tcl, build/bin_writer/2_floorplan.bumps.toml) and
# copied here by make top-bumps; make top-signoff stops where they differ
sources.VDD = [["M9", 18.365, 8.220], ["M9", 12.115, 8.220], ["M9", 5.865, 8.220], ["M9", 18.365, 108.220], ["M9", 12.115, 108.220], ["M9", 5.865, 108.220], ["M9", 18.365, 208.220], ["M9", 12.115, 208.220], ["M9", 5.865, 208.220], ["M9", 18.365, 308.220], ["M9", 12.115, 308.220], ["M9", 5.865, 308.220], ["M9", 68.365, 58.220], ["M9", 62.115, 58.220], ["M9", 55.865, 58.220], ["M9", 68.365, 158.220], ["M9", 62.115, 158.220], ["M9", 55.865, 158.220], ["M9", 68.365, 258.220], ["M9", 62.115, 258.220], ["M9", 55.865, 258.220], ["M9", 118.365, 8.220], ["M9", 112.115, 8.220], ["M9", 105.865, 8.220], ["M9", 118.365, 108.220], ["M9", 112.115, 108.220], ["M9", 105.865, 108.220], ["M9", 118.365, 208.220], ["M9", 112.115, 208.220], ["M9", 105.865, 208.220], ["M9", 118.365, 308.220], ["M9", 112.115, 308.220], ["M9", 105.865, 308.220], ["M9", 168.365, 58.220], ["M9", 162.115, 58.220], ["M9", 155.865, 58.220], ["M9", 168.365, 158.220], ["M9", 162.115, 158.220], ["M9", 155.865, 158.220], ["M9", 168.365, 258.220], ["M9", 162.115, 258.220], ["M9", 155.865, 258.220], ["M9", 218.365, 8.220], ["M9", 212.115, 8.220], ["M9", 205.865, 8.220], ["M9", 218.365, 108.220], ["M9", 212.115, 108.220], ["M9", 205.865, 108.220], ["M9", 218.365, 208.220], ["M9", 212.115, 208.220], ["M9", 205.865, 208.220], ["M9", 218.365, 308.220], ["M9", 212.115, 308.220], ["M9", 205.865, 308.220], ["M9", 268.365, 58.220], ["M9", 262.115, 58.220], ["M9", 255.865, 58.220], ["M9", 268.365, 158.220], ["M9", 262.115, 158.220], ["M9", 255.865, 158.220], ["M9", 268.365, 258.220], ["M9", 262.115, 258.220], ["M9", 255.865, 258.220], ["M9", 318.365, 8.220], ["M9", 312.115, 8.220], ["M9", 305.865, 8.220], ["M9", 318.365, 108.220], ["M9", 312.115, 108.220], ["M9", 305.865, 108.220], ["M9", 318.365, 208.220], ["M9", 312.115, 208.220], ["M9", 305.865, 208.220], ["M9", 318.365, 308.220], ["M9", 312.115, 308.220], ["M9", 305.865, 308.220], ["M9", 368.365, 58.220], ["M9", 362.115, 58.220], ["M9", 355.865, 58.220], ["M9", 368.365, 158.220], ["M9", 362.115, 158.220], ["M9", 355.865, 158.220], ["M9", 368.365, 258.220], ["M9", 362.115, 258.220], ["M9", 355.865, 258.220], ["M9", 418.365, 8.220], ["M9", 412.115, 8.220], ["M9", 405.865, 8.220], ["M9", 418.365, 108.220], ["M9", 412.115, 108.220], ["M9", 405.865, 108.220], ["M9", 418.365, 208.220], ["M9", 412.115, 208.220], ["M9", 405.865, 208.220], ["M9", 418.365, 308.220], ["M9", 412.115, 308.220], ["M9", 405.865, 308.220]]
sources.VSS = [["M9", 21.490, 58.220], ["M9", 15.240, 58.220], ["M9", 8.990, 58.220], ["M9", 21.490, 158.220], ["M9", 15.240, 158.220], ["M9", 8.990, 158.220], ["M9", 21.490, 258.220], ["M9", 15.240, 258.220], ["M9", 8.990, 258.220], ["M9", 71.490, 8.220], ["M9", 65.240, 8.220], ["M9", 58.990, 8.220], ["M9", 71.490, 108.220], ["M9", 65.240, 108.220], ["M9", 58.990, 108.220], ["M9", 71.490, 208.220], ["M9", 65.240, 208.220], ["M9", 58.990, 208.220], ["M9", 71.490, 308.220], ["M9", 65.240, 308.220], ["M9", 58.990, 308.220], ["M9", 121.490, 58.220], ["M9", 115.240, 58.220], ["M9", 108.990, 58.220], ["M9", 121.490, 158.220], ["M9", 115.240, 158.220], ["M9", 108.990, 158.220], ["M9", 121.490, 258.220], ["M9", 115.240, 258.220], ["M9", 108.990, 258.220], ["M9", 171.490, 8.220], ["M9", 165.240, 8.220], ["M9", 158.990, 8.220], ["M9", 171.490, 108.220], ["M9", 165.240, 108.220], ["M9", 158.990, 108.220], ["M9", 171.490, 208.220], ["M9", 165.240, 208.220], ["M9", 158.990, 208.220], ["M9", 171.490, 308.220], ["M9", 165.240, 308.220], ["M9", 158.990, 308.220], ["M9", 221.490, 58.220], ["M9", 215.240, 58.220], ["M9", 208.990, 58.220], ["M9", 221.490, 158.220], ["M9", 215.240, 158.220], ["M9", 208.990, 158.220], ["M9", 221.490, 258.220], ["M9", 215.240, 258.220], ["M9", 208.990, 258.220], ["M9", 271.490, 8.220], ["M9", 265.240, 8.220], ["M9", 258.990, 8.220], ["M9", 271.490, 108.220], ["M9", 265.240, 108.220], ["M9", 258.990, 108.220], ["M9", 271.490, 208.220], ["M9", 265.240, 208.220], ["M9", 258.990, 208.220], ["M9", 271.490, 308.220], ["M9", 265.240, 308.220], ["M9", 258.990, 308.220], ["M9", 321.490, 58.220], ["M9", 315.240, 58.220], ["M9", 308.990, 58.220], ["M9", 321.490, 158.220], ["M9", 315.240, 158.220], ["M9", 308.990, 158.220], ["M9", 321.490, 258.220], ["M9", 315.240, 258.220], ["M9", 308.990, 258.220], ["M9", 371.490, 8.220], ["M9", 365.240, 8.220], ["M9", 358.990, 8.220], ["M9", 371.490, 108.220], ["M9", 365.240, 108.220], ["M9", 358.990, 108.220], ["M9", 371.490, 208.220], ["M9", 365.240, 208.220], ["M9", 358.990, 208.220], ["M9", 371.490, 308.220], ["M9", 365.240, 308.220], ["M9", 358.990, 308.220], ["M9", 421.490, 58.220], ["M9", 415.240, 58.220], ["M9", 408.990, 58.220], ["M9", 421.490, 158.220], ["M9", 415.240, 158.220], ["M9", 408.990, 158.220], ["M9", 421.490, 258.220], ["M9", 415.240, 258.220], ["M9", 408.990, 258.220]]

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
