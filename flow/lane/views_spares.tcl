# Lane views from the spared lane

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/lane/settings.tcl
set_thread_count $layout_thread_count

# Load one corner only
# With several corners loaded, a view takes the slow clock-to-output and hides hold at the top.
set corner $::env(VIEW_CORNER)
set views $::env(RESULTS_DIR)/views_spares
file mkdir $views
read_db $::env(RESULTS_DIR)/9_spares.odb
read_libraries $corner
set ::timing_views 1
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
read_spef $::env(RESULTS_DIR)/9_spares.spef

write_timing_model -library_name ${design_name}_$corner $views/${design_name}_$corner.lib
puts "views: $views/${design_name}_$corner.lib"

# Write the abstract once
if {$corner eq $timing_corner} {
  write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
  puts "views: $views/$design_name.lef"
}
