# Lane finish

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/lane/settings.tcl
set_thread_count $layout_thread_count

# Load the slow and fast corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/7_route.odb
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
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

# Report timing on extracted wires at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/8_final.spef
read_spef $::env(RESULTS_DIR)/8_final.spef
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 1 > $reports/final_hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/final_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
report_design_area > $reports/final_area.rpt
tee -variable worst -quiet {report_worst_slack -max -digits 1}
tee -variable tns -quiet {report_tns -max -digits 1}
tee -variable hold -quiet {report_worst_slack -min -digits 1}
set worst [lindex $worst end]
set tns [lindex $tns end]
set hold [lindex $hold end]
puts "finish: worst slack $worst ps, TNS $tns ps, worst hold $hold ps"
set summary [open $reports/final_summary.txt w]
puts $summary "worst_slack_ps $worst\ntns_ps $tns\nworst_hold_ps $hold\ndrc_violations $violations"
close $summary
