# Top routing

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl
source $::env(FLOW_ROOT)/top/strip.tcl
set route_thread_count 8
set_thread_count $route_thread_count

# Load the slow and fast corners
define_corners slow fast
foreach corner {slow fast} lane_lib [list $::env(LANE_SLOW_LIB) $::env(LANE_FAST_LIB)] {
  foreach lib [concat [liberty_files $corner] $lane_lib] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

skip_noise_repair
set_layer_parasitics
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
foreach vt [lrange $vt_flavors 1 end] {
  set_dont_use [get_lib_cells *DFF*_ASAP7_75t_$vt_tag($vt)]
}
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Put the H-tree back on its layers
# The database keeps the width and spacing rule of the tree but not its layer range. The nets
# are found by their rule and given M6 and M7 again.
set htree_rule clock_htree
set htree_layers M6-M7
set tree_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $htree_rule} {
    lappend tree_nets [$net getName]
  }
}
if {[llength $tree_nets] == 0} {
  error "route: no nets carry the $htree_rule rule"
}
keep_net_layers $htree_layers [get_nets $tree_nets]
puts "route: [llength $tree_nets] H-tree nets on $htree_layers"

# Route the tree at the least width with triple spacing
# The double width of the rule sets the tree delay for the estimates before routing, 266 ps at
# the lane pins at SS where the least width gives 319 ps, against 240 to 255 ps extracted. The
# router keeps no such width, because the width tables of M6 and M7 skip it. It then drops the
# rule spacing as well, and other nets ran beside the tree at the least spacing.
set htree_spacing 3
set rule [$block findNonDefaultRule $htree_rule]
foreach layer_rule [$rule getLayerRules] {
  set layer [$layer_rule getLayer]
  if {[$layer getName] in {M6 M7}} {
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [expr {$htree_spacing * [$layer getSpacing]}]
  }
}

# Route globally
# The lane abstracts block all layers below M6 over the lanes. Only M6 and M7 cross them.
set clock_layers M4-$max_routing_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Sum up the overflow of a global route from its messages
proc overflow_of {messages} {
  set overflow 0
  regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages -> overflow
  return $overflow
}
tee -variable route_messages [list global_route -congestion_report_file $reports/route_congestion.rpt \
  -allow_congestion -verbose]
set first_overflow [overflow_of $route_messages]
puts "route: global route overflow $first_overflow tracks"

# Repair timing on the global routes at both corners
estimate_parasitics -global_routing
global_route -start_incremental

# Repair slew, load and fanout on the global routes, including the test control trees
# The timer sees no switching on a net under case analysis, and repair would leave these trees
# alone. Sign-off still checks them. The scan_en wires broke the 320 ps limit at two pins by up
# to 4.9 ps (run top-signoff-2), and the inverter _26621_ on test_mode drove six pins to
# 367.6 ps (run signoff-1). The margin covers the step from global to detailed routes.
unset_case_analysis [get_ports $test_controls]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports $test_controls]
repair_timing -setup
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells
adopt_new_cells
detailed_placement
check_placement
tee -variable route_messages [list global_route -end_incremental \
  -congestion_report_file $reports/route_congestion_repair.rpt -verbose]
set repair_overflow [overflow_of $route_messages]
puts "route: overflow after repair $repair_overflow tracks"

# Report timing on the global routes
proc worst_slack_at {delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
  return [sta::time_sta_ui [$path slack]]
}
proc timing_figures {} {
  return [dict create \
    worst_slack_ps [worst_slack_at max slow] \
    tns_ps [sta::total_negative_slack -max] \
    worst_hold_slow_ps [worst_slack_at min slow] \
    worst_hold_fast_ps [worst_slack_at min fast]]
}
estimate_parasitics -global_routing
set figures [timing_figures]
puts [format "route: at global route, worst slack %.1f ps, TNS %.1f ps, worst hold %.1f ps at SS and %.1f ps at FF" \
  [dict get $figures worst_slack_ps] [dict get $figures tns_ps] \
  [dict get $figures worst_hold_slow_ps] [dict get $figures worst_hold_fast_ps]]

# Stop ahead of the detailed route on a crowded route or far-missed timing
# The placed top already overflowed by some hundred tracks at its busiest channel mouths,
# which the detailed route can absorb. Far more than that would leave it with unresolved violations.
set route_overflow_limit 1000
set route_slack_floor -20
if {$repair_overflow > $route_overflow_limit} {
  write_db $::env(RESULTS_DIR)/7_route_failed.odb
  error "route: global route overflows by $repair_overflow tracks, see $reports/route_congestion_repair.rpt"
}
foreach name {worst_slack_ps worst_hold_slow_ps worst_hold_fast_ps} {
  if {[dict get $figures $name] < $route_slack_floor} {
    write_db $::env(RESULTS_DIR)/7_route_failed.odb
    error "route: $name at global route is below $route_slack_floor ps"
  }
}

# Route in detail
# The H-tree nets go first, so that they keep their straight corridors.
proc drc_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
set started [clock seconds]
detailed_route_first $tree_nets -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -output_drc $reports/route_drc.rpt -verbose 1
set violations [drc_count $reports/route_drc.rpt]
puts "route: $violations DRC violations after detailed route, [expr {[clock seconds] - $started}] s"

# Route again while violations are left
# Each round removes the wires of the nets at the violations and routes them again.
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
set route_extra_rounds 2
for {set round 1} {$violations > 0 && $round <= $route_extra_rounds} {incr round} {
  foreach name [violation_nets $reports/route_drc.rpt] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && $name ni $tree_nets} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route_first $tree_nets -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -output_drc $reports/route_drc.rpt -verbose 1
  set violations [drc_count $reports/route_drc.rpt]
  puts "route: $violations DRC violations after round $round"
}

# Write the routed top before extraction, which drops the router patches
write_db $::env(RESULTS_DIR)/7_route.odb

# Time the extracted wires at both corners
# ASAP7 has one set of extraction rules, so one SPEF serves both corners, read for each.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/7_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_route.spef
}
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -sort_by_slack -digits 1 > $reports/route_hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 1 > $reports/route_hold_fast.rpt
unset_case_analysis [get_ports $test_controls]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.rpt
set_case_analysis 0 [get_ports $test_controls]
report_design_area > $reports/route_area.rpt
set figures [timing_figures]
dict set figures overflow $repair_overflow
dict set figures drc_violations $violations
set summary [open $reports/route_summary.txt w]
dict for {name value} $figures {
  puts $summary "$name $value"
}
close $summary
puts [format "route: worst slack %.1f ps, TNS %.1f ps, worst hold %.1f ps at SS and %.1f ps at FF" \
  [dict get $figures worst_slack_ps] [dict get $figures tns_ps] \
  [dict get $figures worst_hold_slow_ps] [dict get $figures worst_hold_fast_ps]]
