# Top global route for congestion

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl
set_thread_count $thread_count

read_db $::env(RESULTS_DIR)/5_place.odb
read_libraries $timing_corner [list $::env(LANE_LIB)]
read_sdc $::env(TOP_SDC)
set_layer_parasitics
set reports $::env(REPORTS_DIR)

# Route on the signal layers
# The clock corridors stay blocked, and the routes see the capacity that the tree will leave.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
tee -variable route_messages [list global_route -congestion_report_file $reports/congestion.rpt \
  -allow_congestion -verbose]
set log [open $reports/congestion.log w]
puts $log $route_messages
close $log

# Sum up the overflow
set overflow 0
regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_messages -> overflow
set crowded 0
regexp {([\d.]+)% of the die is above 100%} $route_messages -> crowded
puts "congestion: $overflow tracks of overflow, $crowded% of the die above capacity"

# Report the timing on the routes
estimate_parasitics -global_routing
set worst [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "congestion: worst slack %.1f ps, TNS %.1f ps on global routes" $worst $tns]
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/congestion_setup.rpt

write_db $::env(RESULTS_DIR)/6_global_route.odb
