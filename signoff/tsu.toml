include = "signoff/tsu.limits.toml"
design = "designs/tsu.json"

# The lane's views: those of the routed lane, or those of the placed lane for an early run
# (-D lane_views=build/tsu_lane/layout)
[vars]
lane_views = "build/tsu_lane/layout/views"

[files]
synth = "build/tsu/synth/tsu.v"
def = "build/tsu/layout/8_final.def"
gds = "build/tsu/layout/final.gds"

# Clocks, resets, scan and test pins, and every port in shift: the port limits that the
# specification names come first in the included file
[[timing.port]]
name = "*"
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/tsu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "tsu_lane"
lef = "$lane_views/tsu_lane.lef"
gds = "build/tsu_lane/layout/final.gds"
lib = { slow = "$lane_views/tsu_lane_slow.lib", fast = "$lane_views/tsu_lane_fast.lib", typical = "$lane_views/tsu_lane_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after the floorplan"

[[allow]]
what = "constant_output"
names = [
  "m_axis_result_tdata[50]", "m_axis_result_tdata[51]", "m_axis_result_tdata[52]", "m_axis_result_tdata[53]", "m_axis_result_tdata[54]", "m_axis_result_tdata[55]",
  "m_axis_result_tdata[56]", "m_axis_result_tdata[57]", "m_axis_result_tdata[58]", "m_axis_result_tdata[59]", "m_axis_result_tdata[60]", "m_axis_result_tdata[61]",
  "m_axis_result_tdata[62]", "m_axis_result_tdata[63]", "m_axis_result_tdata[114]", "m_axis_result_tdata[115]", "m_axis_result_tdata[116]", "m_axis_result_tdata[117]",
  "m_axis_result_tdata[118]", "m_axis_result_tdata[119]", "m_axis_result_tdata[120]", "m_axis_result_tdata[121]", "m_axis_result_tdata[122]", "m_axis_result_tdata[123]",
  "m_axis_result_tdata[124]", "m_axis_result_tdata[125]", "m_axis_result_tdata[126]", "m_axis_result_tdata[127]", "m_axi_arlen*", "m_axi_arsize*",
]
reason = "bits 63 to 50 of every result record are zero by the result format of doc/interface.rst, and every read is one beat of 64 bytes, so arlen is 0 and arsize is 6"
