# Lane scan swap

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/lane/settings.tcl
source $::env(FLOW_ROOT)/scan/swap.tcl
set_thread_count $thread_count

read_db $::env(RESULTS_DIR)/1_floorplan.odb
read_libraries $timing_corner

swap_scan_flops scan_en $scan_exclude

write_db $::env(RESULTS_DIR)/2_scan_swap.odb
