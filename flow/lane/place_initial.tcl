# Lane first placement and scan stitch

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/lane/settings.tcl
source $::env(FLOW_ROOT)/scan/stitch.tcl
set_thread_count $thread_count

read_db $::env(RESULTS_DIR)/3_power.odb
read_libraries $timing_corner
read_sdc $::env(LANE_SDC)
set_layer_parasitics

# Place for wire length only
# This placement only gives the stitch its flop locations.
global_placement -density $place_density

# Stitch the chains
set in_ports {}
set out_ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend in_ports "scan_in\[$chain\]"
  lappend out_ports "scan_out\[$chain\]"
}
stitch_scan_chains $in_ports $out_ports $scan_exclude

write_db $::env(RESULTS_DIR)/4_stitch.odb
