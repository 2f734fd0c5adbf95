include = ["signoff/tsu.limits.toml", "signoff/tsu.bumps.toml"]
design = "designs/tsu_order.json"

# The lane's views: those of the routed lane, or those of the placed lane for an early run
# (-D lane_views=build/tsu_lane/layout)
[vars]
lane_views = "build/tsu_lane/layout/views_spares"

[files]
synth = "build/eco/order/synth/tsu.v"
def = "build/tsu/layout/13_order.def"
gds = "build/tsu/layout/order.gds"

# The batch window is added to the routed version stage
[frozen]
start = "build/tsu/layout/12_version.def"
keep = ["pins", "outline", "placement"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the batch window of the dealer is added to the routed top of the version stage with every other instance in place"

# The ECO's own targets: no frozen cell moves, goes or changes size. The window's 20 registers,
# their cones of about 500 gates from synthesis and the repair buffers stay under 700 cells.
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
max = 700

[[goal]]
figure = "nets_rerouted"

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
model = ["build/eco/order/src/rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/order/src/rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "tsu_lane"
lef = "$lane_views/tsu_lane.lef"
gds = "build/tsu_lane/layout/spares.gds"
lib = { slow = "$lane_views/tsu_lane_slow.lib", fast = "$lane_views/tsu_lane_fast.lib", typical = "$lane_views/tsu_lane_typical.lib" }
report = "build/signoff/tsu_lane_spares/report.json"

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

[[allow]]
what = "constant_output"
names = [
  "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]",
  "m_axis_result_tkeep[0]", "m_axis_result_tkeep[1]", "m_axis_result_tkeep[2]", "m_axis_result_tkeep[3]", "m_axis_result_tkeep[4]", "m_axis_result_tkeep[5]",
  "m_axis_result_tkeep[6]", "m_axis_result_tkeep[7]",
]
reason = "nodes are 64-byte aligned, so the low six address bits are 0, and a result beat always holds record 0, so its keep bits are 1"

[[allow]]
what = "unread_input"
names = [
  "s_axis_query_tdata[49]", "s_axis_query_tdata[50]", "s_axis_query_tdata[51]", "s_axis_query_tdata[52]", "s_axis_query_tdata[53]", "s_axis_query_tdata[54]",
  "s_axis_query_tdata[55]", "s_axis_query_tdata[56]", "s_axis_query_tdata[57]", "s_axis_query_tdata[58]", "s_axis_query_tdata[59]", "s_axis_query_tdata[60]",
  "s_axis_query_tdata[61]", "s_axis_query_tdata[62]", "s_axis_query_tdata[63]", "s_axis_query_tdata[113]", "s_axis_query_tdata[114]", "s_axis_query_tdata[115]",
  "s_axis_query_tdata[116]", "s_axis_query_tdata[117]", "s_axis_query_tdata[118]", "s_axis_query_tdata[119]", "s_axis_query_tdata[120]", "s_axis_query_tdata[121]",
  "s_axis_query_tdata[122]", "s_axis_query_tdata[123]", "s_axis_query_tdata[124]", "s_axis_query_tdata[125]", "s_axis_query_tdata[126]", "s_axis_query_tdata[127]",
  "s_axis_query_tdata[177]", "s_axis_query_tdata[178]", "s_axis_query_tdata[179]", "s_axis_query_tdata[180]", "s_axis_query_tdata[181]", "s_axis_query_tdata[182]",
  "s_axis_query_tdata[183]", "s_axis_query_tdata[184]", "s_axis_query_tdata[185]", "s_axis_query_tdata[186]", "s_axis_query_tdata[187]", "s_axis_query_tdata[188]",
  "s_axis_query_tdata[189]", "s_axis_query_tdata[190]", "s_axis_query_tdata[191]", "s_axis_query_tdata[241]", "s_axis_query_tdata[242]", "s_axis_query_tdata[243]",
  "s_axis_query_tdata[244]", "s_axis_query_tdata[245]", "s_axis_query_tdata[246]", "s_axis_query_tdata[247]", "s_axis_query_tdata[248]", "s_axis_query_tdata[249]",
  "s_axis_query_tdata[250]", "s_axis_query_tdata[251]", "s_axis_query_tdata[252]", "s_axis_query_tdata[253]", "s_axis_query_tdata[254]", "s_axis_query_tdata[255]",
]
reason = "bits 63 to 49 of every query record are ignored by the query format of doc/interface.rst"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_spine.u_core_reset.caught_n"]
reason = "the core reset pin is caught by one flop with an asynchronous clear, and both of its edges are synchronized to clk by the two flops after it"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_reg_n"]
to = ["u_spine.u_reg_reset.caught_n"]
reason = "the register reset pin is caught by one flop with an asynchronous clear, and both of its edges are synchronized to clk_reg by the two flops after it"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_config_sync.request", "u_spine.u_config_sync.acknowledge", "u_spine.u_status_sync.request", "u_spine.u_status_sync.acknowledge"]
gated_by = ["u_spine.u_core_reset.g_copies.reset_core"]
reason = "the four-phase request and acknowledge of the commit and status handshakes, each through a two-flop synchronizer; the core-side synchronizers are cleared by the synchronized core reset"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_config_sync.held_data", "u_spine.u_status_sync.held_data"]
to = ["u_spine.u_config_sync.dst_data", "u_spine.u_status_sync.dst_data"]
reason = "the sender holds the data stable from before it raises the request until the acknowledge returns, and the receiver loads it on the synchronized request"

# Faults in the new lines of the order copy
[[fault]]
name = "order_window_ignored"
build = "make eco-source-order && patch -s -p1 < tests/faults/order_window_ignored.patch"
fails = "bench"

[[fault]]
name = "order_count_stuck"
build = "make eco-source-order && patch -s -p1 < tests/faults/order_count_stuck.patch"
fails = "bench"

[[fault]]
name = "order_head_unqualified"
build = "make eco-source-order && patch -s -p1 < tests/faults/order_head_unqualified.patch"
fails = "bench"

[[fault]]
name = "order_after_unchecked"
build = "make eco-source-order && patch -s -p1 < tests/faults/order_after_unchecked.patch"
fails = "bench"
says = "still had its read held"

[[fault]]
name = "order_window_early"
build = "make eco-source-order && patch -s -p1 < tests/faults/order_window_early.patch"
fails = "bench"
says = "was only 31 numbers below it"
