# Top routing ECO

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl
set_thread_count $thread_count

# Load the slow and fast corners
define_corners slow fast
foreach corner {slow fast} lane_lib [list $::env(LANE_SLOW_LIB) $::env(LANE_FAST_LIB)] {
  foreach lib [concat [liberty_files $corner] $lane_lib] {
    read_liberty -corner $corner $lib
  }
}
# The routed top to repair and the name of the result
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "8_final"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "8_1_eco"}]
read_db $::env(RESULTS_DIR)/$eco_from.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_layer_parasitics
set_dont_use $dont_use_cells
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# Read sign-off parasitics, one file per corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$corner_process($corner).spef
}

# Report the limits with the test controls free, as sign-off checks them
proc limit_violations {file} {
  global test_controls
  unset_case_analysis [get_ports $test_controls]
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $file
  set_case_analysis 0 [get_ports $test_controls]
  set handle [open $file]
  set text [read $handle]
  close $handle
  set worst "none"
  regexp -line {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $text -> pin limit value
  if {[info exists pin]} {
    set worst "$pin at $value against $limit"
  }
  return [list [regexp -all {\(VIOLATED\)} $text] $worst]
}

# Report setup at SS and hold at SS and FF
proc worst_slack_at {delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
  return [sta::time_sta_ui [$path slack]]
}
proc timing_figures {prefix} {
  global reports
  report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $reports/${prefix}_setup.rpt
  report_checks -path_delay min -scenes slow -group_path_count 10 -sort_by_slack -digits 1 > $reports/${prefix}_hold_slow.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 1 > $reports/${prefix}_hold_fast.rpt
  return [dict create \
    worst_slack_ps [worst_slack_at max slow] \
    tns_ps [sta::total_negative_slack -max] \
    worst_hold_slow_ps [worst_slack_at min slow] \
    worst_hold_fast_ps [worst_slack_at min fast]]
}
proc print_timing {when figures} {
  puts [format "eco: %s, worst slack %.1f ps, TNS %.1f ps, worst hold %.1f ps at SS and %.1f ps at FF" $when \
    [dict get $figures worst_slack_ps] [dict get $figures tns_ps] \
    [dict get $figures worst_hold_slow_ps] [dict get $figures worst_hold_fast_ps]]
}

# Report the routed top on sign-off wires
lassign [limit_violations $reports/${eco_to}_before_limits.rpt] limits_before worst_before
puts "eco: before, $limits_before limit violations on sign-off's wires, worst $worst_before"
set before [timing_figures ${eco_to}_before]
print_timing "before, on sign-off's wires" $before

# Take the nets that the limit report names
# Each violator line starts with a pin. Its net is the one to repair.
proc violating_nets {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      set object [get_ports -quiet $pin]
    }
    if {$object eq ""} {
      error "eco: $pin in $file is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
  return [dict keys $nets]
}
set targets [violating_nets $reports/${eco_to}_before_limits.rpt]
if {[llength $targets] != $limits_before} {
  puts "eco: [llength $targets] nets hold the $limits_before violations"
}

# Leave a clean top as it is
# With no violation named, the routed database is the result, and nothing is repaired or routed.
if {[llength $targets] == 0} {
  puts "eco: no violation on sign-off's wires, so the routed top is kept unchanged"
  foreach suffix {odb def v spef} {
    file copy -force $::env(RESULTS_DIR)/$eco_from.$suffix $::env(RESULTS_DIR)/$eco_to.$suffix
  }
  set summary [open $reports/${eco_to}_summary.txt w]
  dict for {name value} $before {
    puts $summary "before_$name $value\n$name $value"
  }
  puts $summary "limit_violations_before 0\nlimit_violations 0\nchanged_cells 0\nrerouted_nets 0\ndrc_violations 0"
  close $summary
  exit 0
}
puts "eco: repairing [llength $targets] nets, such as [lindex $targets 0]"

# Record the placed cells and net pins
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repair slew, load and fanout on sign-off wires
# The margin covers the new wires, which sign-off extracts again.
remove_fillers
set clock_layers M4-$max_routing_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental
# Every other net is held, so that the margin acts only on the named ones.
set eco_slew_margin 10
set held {}
foreach net [get_nets -hierarchical *] {
  if {[get_full_name $net] ni $targets} {
    lappend held $net
  }
}
set_dont_touch $held
unset_case_analysis [get_ports $test_controls]
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports $test_controls]
unset_dont_touch $held

# Legalize the new and resized cells alone
# Unchanged cells are locked for the detailed placement and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
      && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Collect the changed cells and the nets to reroute
# A net is rerouted where its pins changed or one of its cells is new, resized or moved.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {![dict exists $placed $name]
      || [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $name
  }
}
set eco_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend eco_nets $net
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] in $changed} {
      lappend eco_nets $net
      break
    }
  }
}
puts "eco: [llength $changed] cells new, resized or moved, [llength $eco_nets] nets to reroute"
foreach name $changed {
  puts "eco: cell $name ([[[$block findInst $name] getMaster] getName])"
}

# Remove the wires of these nets and route them again
proc drc_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
foreach net $eco_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $reports/${eco_to}_drc.rpt -verbose 1
set violations [drc_count $reports/${eco_to}_drc.rpt]
puts "eco: $violations DRC violations after rerouting [llength $eco_nets] nets"

# Fill the rows
filler_placement $filler_masters
check_placement
global_connect

# Check the routing with the fill in place
drt::check_drc -output_file $reports/${eco_to}_final_drc.rpt
set violations [drc_count $reports/${eco_to}_final_drc.rpt]
puts "eco: $violations DRC violations with fill"

# Write the database, the DEF and the routed netlist
write_db $::env(RESULTS_DIR)/$eco_to.odb
write_def $::env(RESULTS_DIR)/$eco_to.def
write_verilog -remove_cells $filler_masters $::env(RESULTS_DIR)/$eco_to.v

# Extract the wires and report them at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/$eco_to.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$eco_to.spef
}
lassign [limit_violations $reports/${eco_to}_limits.rpt] limits_after worst_after
puts "eco: after, $limits_after limit violations on extracted wires, worst $worst_after"
set after [timing_figures $eco_to]
print_timing "after, on extracted wires" $after

# Sum up the figures
set summary [open $reports/${eco_to}_summary.txt w]
dict for {name value} $before {
  puts $summary "before_$name $value"
}
dict for {name value} $after {
  puts $summary "$name $value"
}
puts $summary "limit_violations_before $limits_before\nlimit_violations $limits_after"
puts $summary "changed_cells [llength $changed]\nrerouted_nets [llength $eco_nets]\ndrc_violations $violations"
close $summary
