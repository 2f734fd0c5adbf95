# Block views from the routed top

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl
set_thread_count 4

# Load one corner only, with the lane view of the same corner
# With several corners loaded, a view takes the slow clock-to-output and hides hold above it.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views
read_db $::env(VIEW_TOP).odb
read_libraries $corner [list $::env(LANE_VIEW_LIB)]
set ::clock_tree_built 1

# Read the constraints without the input driver
# The model would count the driving cell into each arc from an input.
set source [open $::env(TOP_SDC)]
set kept [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\M}]
close $source
set copy $views/tsu_$corner.views.sdc
set target [open $copy w]
puts $target [join $kept \n]
close $target
read_sdc $copy
read_spef $::env(VIEW_TOP).spef

write_timing_model -library_name ${design_name}_$corner $views/${design_name}_$corner.lib
puts "views: $views/${design_name}_$corner.lib"

# Write the abstract once
if {$corner eq $timing_corner} {
  write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
  puts "views: $views/$design_name.lef"
}
