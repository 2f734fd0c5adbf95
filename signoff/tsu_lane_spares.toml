include = ["signoff/tsu_lane.limits.toml", "signoff/tsu_lane.landing.toml"]
design = "designs/tsu_lane.json"

[files]
synth = "build/tsu_lane/synth/tsu_lane.v"
def = "build/tsu_lane/layout/9_spares.def"
gds = "build/tsu_lane/layout/spares.gds"

# The spares go on the routed lane of release 1.1
[frozen]
start = "build/tsu_lane/layout/8_final.def"
keep = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5"]
except = ["spare_*"]
reason = "the spare cells and their tie nets are added to the routed lane of release 1.1, with every other cell, connection and wire kept"

# Only spares are added
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "nets_rerouted"

# Lane port budgets, derived in doc/plan.rst from the top's floorplan
[[timing.port]]
name = "*"
input_ns = [0.005, 0.4]
output_ns = [-0.03, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/tsu_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_lane.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after the floorplan"

[[allow]]
what = "constant_output"
names = [
  "res_data[50]", "res_data[51]", "res_data[52]", "res_data[53]", "res_data[54]", "res_data[55]",
  "res_data[56]", "res_data[57]", "res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]",
  "res_data[62]", "res_data[63]", "res_data[114]", "res_data[115]", "res_data[116]", "res_data[117]",
  "res_data[118]", "res_data[119]", "res_data[120]", "res_data[121]", "res_data[122]", "res_data[123]",
  "res_data[124]", "res_data[125]", "res_data[126]", "res_data[127]",
]
reason = "bits 63 to 50 of every result record are zero by the result format of doc/interface.rst"
