# Top finish

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl
set finish_thread_count 8
set_thread_count $finish_thread_count

# Load the slow and fast corners
define_corners slow fast
foreach corner {slow fast} lane_lib [list $::env(LANE_SLOW_LIB) $::env(LANE_FAST_LIB)] {
  foreach lib [concat [liberty_files $corner] $lane_lib] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/7_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_layer_parasitics
set reports $::env(REPORTS_DIR)

# Fill the rows
filler_placement $filler_masters
check_placement
global_connect

# Check the routing with the fill in place
drt::check_drc -output_file $reports/final_drc.rpt
set file [open $reports/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "finish: $violations DRC violations with fill"

# Write the final database, the DEF and the routed netlist
# The netlist leaves out fill, which has no function.
write_db $::env(RESULTS_DIR)/8_final.odb
write_def $::env(RESULTS_DIR)/8_final.def
write_verilog -remove_cells $filler_masters $::env(RESULTS_DIR)/8_final.v

# Extract the wires and time them at both corners
# The SPEF is read back for each corner, so that hold at the fast corner sees the same wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/8_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/8_final.spef
}
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -sort_by_slack -digits 1 > $reports/final_hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 1 > $reports/final_hold_fast.rpt
unset_case_analysis [get_ports $test_controls]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
set_case_analysis 0 [get_ports $test_controls]
report_design_area > $reports/final_area.rpt

# Sum up the figures
proc worst_slack_at {delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
  return [sta::time_sta_ui [$path slack]]
}
set figures [dict create \
  worst_slack_ps [worst_slack_at max slow] \
  tns_ps [sta::total_negative_slack -max] \
  worst_hold_slow_ps [worst_slack_at min slow] \
  worst_hold_fast_ps [worst_slack_at min fast] \
  drc_violations $violations]
set summary [open $reports/final_summary.txt w]
dict for {name value} $figures {
  puts $summary "$name $value"
}
close $summary
puts [format "finish: worst slack %.1f ps, TNS %.1f ps, worst hold %.1f ps at SS and %.1f ps at FF" \
  [dict get $figures worst_slack_ps] [dict get $figures tns_ps] \
  [dict get $figures worst_hold_slow_ps] [dict get $figures worst_hold_fast_ps]]
