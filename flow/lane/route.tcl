# Lane routing

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/lane/settings.tcl
source $::env(FLOW_ROOT)/lane/sram_branch.tcl
set_thread_count $layout_thread_count

# Load the slow and fast corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_layer_parasitics
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
set reports $::env(REPORTS_DIR)

# Route globally
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $reports/route_congestion.rpt $reports/route_congestion_repair.rpt
global_route -congestion_report_file $reports/route_congestion.rpt -allow_congestion

# Count the overflow from the congestion report
# The router writes the report only where a gcell edge overflows.
proc overflow {report} {
  set total 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[regexp {capacity:([0-9]+) usage:([0-9]+)} $line -> capacity usage]} {
        incr total [expr {max(0, $usage - $capacity)}]
      }
    }
    close $file
  }
  return $total
}
set first_overflow [overflow $reports/route_congestion.rpt]
puts "route: global route overflow $first_overflow tracks"

# Trim the SRAM branches on the global routes
# The global routes predict the routed lead more closely than the placement did.
estimate_parasitics -global_routing
global_route -start_incremental
set branch_report [open $reports/route_sram_branch.txt w]
foreach pin [sram_clock_pins] {
  set line [trim_sram_branch $pin {estimate_parasitics -global_routing} $sram_trim_margin]
  puts "route: $line"
  puts $branch_report $line
}
close $branch_report

# Repair timing on the global routes
repair_design
repair_timing -setup
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
set repair_overflow [overflow $reports/route_congestion_repair.rpt]
puts "route: overflow after repair $repair_overflow tracks"
if {$repair_overflow > $route_overflow_limit} {
  write_db $::env(RESULTS_DIR)/7_route_failed.odb
  error "route: global route overflows by $repair_overflow tracks, see $reports/route_congestion_repair.rpt"
}

# Check antennas on the global routes
# The kit states no antenna rules, so this should find nothing.
set antennas [check_antennas]
puts "route: $antennas antenna violations on global routes"
if {$antennas > 0} {
  error "route: the kit has no diode cell to repair $antennas antenna violations"
}

# Report timing on the global routes
estimate_parasitics -global_routing
tee -variable worst -quiet {report_worst_slack -max -digits 1}
tee -variable tns -quiet {report_tns -max -digits 1}
tee -variable hold -quiet {report_worst_slack -min -digits 1}
puts "route: at global route, worst slack [lindex $worst end] ps, TNS [lindex $tns end] ps, worst hold [lindex $hold end] ps"

# Stop ahead of the detailed route when timing is far from met
if {[lindex $worst end] < $route_slack_floor || [lindex $hold end] < $route_slack_floor} {
  write_db $::env(RESULTS_DIR)/7_route_failed.odb
  error "route: timing at global route is below $route_slack_floor ps, see the repair tables in the log"
}

# Route in detail
proc drc_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $reports/route_drc.rpt -verbose 1
set violations [drc_count $reports/route_drc.rpt]
puts "route: $violations DRC violations after detailed route"

# Route again while violations are left
# Each round removes the wires of the nets at the violations and routes them again, because
# a plain further call leaves the same violations in place.
proc violation_nets {report} {
  set names {}
  if {[file exists $report]} {
    set file [open $report]
    foreach {-> name} [regexp -all -inline {net:(\S+)} [read $file]] {
      lappend names $name
    }
    close $file
  }
  return [lsort -unique $names]
}
set block [ord::get_db_block]
for {set round 1} {$violations > 0 && $round <= $route_extra_rounds} {incr round} {
  foreach name [violation_nets $reports/route_drc.rpt] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $reports/route_drc.rpt -verbose 1
  set violations [drc_count $reports/route_drc.rpt]
  puts "route: $violations DRC violations after round $round"
}

# Write the routed lane before extraction, which drops the router patches
write_db $::env(RESULTS_DIR)/7_route.odb

# Time the routed wires
# The timer reads the extracted parasitics back from SPEF.
proc time_routed_wires {} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/7_route.spef
  read_spef $::env(RESULTS_DIR)/7_route.spef
}

# Size the SRAM branches again on extracted wires
# Only the resized cells move, and the router repairs their wires.
time_routed_wires
set branch_report [open $reports/route_sram_branch_routed.txt w]
set resized [size_routed_sram_branches $sram_routed_margin $branch_report]
close $branch_report
puts "route: [llength $resized] SRAM branch cells resized on the routed lane"
if {[llength $resized] > 0} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $reports/route_drc.rpt -verbose 1
  set violations [drc_count $reports/route_drc.rpt]
  puts "route: $violations DRC violations after the branch sizing"
  write_db $::env(RESULTS_DIR)/7_route.odb
  time_routed_wires
}

# Report timing on extracted wires at both corners
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 1 > $reports/route_hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/route_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.rpt
report_design_area > $reports/route_area.rpt
tee -variable worst -quiet {report_worst_slack -max -digits 1}
tee -variable tns -quiet {report_tns -max -digits 1}
tee -variable hold -quiet {report_worst_slack -min -digits 1}
set worst [lindex $worst end]
set tns [lindex $tns end]
set hold [lindex $hold end]
puts "route: worst slack $worst ps, TNS $tns ps, worst hold $hold ps"
set summary [open $reports/route_summary.txt w]
puts $summary "worst_slack_ps $worst\ntns_ps $tns\nworst_hold_ps $hold\noverflow $repair_overflow\ndrc_violations $violations"
close $summary
