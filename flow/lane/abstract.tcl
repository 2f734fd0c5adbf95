# Lane abstract and timing view

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/lane/settings.tcl
set_thread_count $thread_count

# Load one corner only
# With several corners loaded, a view takes the slow clock-to-output and hides hold at the top.
set corner $::env(VIEW_CORNER)
read_db $::env(RESULTS_DIR)/5_place.odb
read_libraries $corner
set ::timing_views 1
read_sdc $::env(LANE_SDC)
set_layer_parasitics
estimate_parasitics -placement

# Count the clock from the lane pin
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design_name}_$corner $::env(RESULTS_DIR)/${design_name}_$corner.lib

# Write the abstract once
# All layers used by the lane are closed over its whole area. The top then routes over it on M6 and up.
if {$corner eq $timing_corner} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design_name.lef
}
