# Top first placement and scan stitch

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl
source $::env(FLOW_ROOT)/scan/stitch.tcl
source $::env(FLOW_ROOT)/top/strip.tcl
set_thread_count $thread_count

read_db $::env(RESULTS_DIR)/3_power.odb
read_libraries $timing_corner [list $::env(LANE_LIB)]
read_sdc $::env(TOP_SDC)
set_layer_parasitics

# Fence and seed the spine units
# The scan swap rebuilds all flops, and the guides are drawn after it.
set seeded [create_spine_guides]

# Place for wire length only
# This placement gives the stitch its flop locations. It starts from the seeds where there are any.
if {$seeded > 0} {
  global_placement -density $place_density -incremental
} else {
  global_placement -density $place_density
}

# Stitch the spine chains, one clock per chain
# The two clocks reach their flops through trees of different insertion delay, and a scan hop from
# one domain to the other missed hold in shift by 252 ps. The last chain holds the clk_reg flops.
set in_ports {}
set out_ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bit [expr {$scan_chain_first + $chain}]
  lappend in_ports "scan_in\[$bit\]"
  lappend out_ports "scan_out\[$bit\]"
}
stitch_scan_chains [lrange $in_ports 0 end-1] [lrange $out_ports 0 end-1] $scan_exclude clk
stitch_scan_chains [lrange $in_ports end end] [lrange $out_ports end end] $scan_exclude clk_reg

write_db $::env(RESULTS_DIR)/4_stitch.odb
