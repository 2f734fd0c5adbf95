include = "signoff/tsu_lane.limits.toml"
design = "designs/tsu_lane.json"

[files]
synth = "build/tsu_lane/synth/tsu_lane.v"
def = "build/tsu_lane/layout/8_final.def"
gds = "build/tsu_lane/layout/final.gds"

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
