# Top placement

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl
source $::env(FLOW_ROOT)/top/strip.tcl
set_thread_count $thread_count

read_db $::env(RESULTS_DIR)/4_stitch.odb
read_libraries $timing_corner [list $::env(LANE_LIB)]
tee -variable sdc_messages [list read_sdc $::env(TOP_SDC)]
set_layer_parasitics
set_dont_use $dont_use_cells

# Keep all flops on the primary flavor
# Timing repair would otherwise move the reset synchronizers to another flavor, whose flops
# synthesis and equivalence do not read.
foreach vt [lrange $vt_flavors 1 end] {
  set_dont_use [get_lib_cells *DFF*_ASAP7_75t_$vt_tag($vt)]
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set reports $::env(REPORTS_DIR)

# Place for timing from the stitched netlist
# The lanes are timed through their views, and the derates of the constraints apply.
global_placement -timing_driven -routability_driven -density $place_density -skip_initial_place

# Leave out the repairs against coupling noise
# No limit asks for them, and over the lanes they buffer thousands of nets.
skip_noise_repair

# Buffer the inputs that reach logic
# Sign-off requires a buffer or a register right behind each switching port. The read-data
# ID goes straight into the outstanding-table lookup and needs one.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  set net [get_nets -of_objects $port]
  if {$name in {clk clk_reg} || [llength $net] == 0} {
    continue
  }
  set logic 0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $load]]
    if {![get_property $cell is_buffer] && (![get_property $cell is_sequential] || [get_property $cell is_clock_gate])} {
      set logic 1
    }
  }
  if {$logic} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    regsub -all {[][]} $name _ base
    insert_buffer -buffer_cell $port_buffer -net $net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${base}buffer -net_name ${base}buffer
    puts "place: buffered input $name"
  }
}

# Repair slew, load and fanout
# The functional constraints hold scan_en at 0, and the repair leaves a constant net alone.
# Free it for the repair so that its net, which reaches all spine flops, gets a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
adopt_new_cells
detailed_placement
global_connect

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_design_area > $reports/place_area.rpt
set worst [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "place: worst slack %.1f ps, TNS %.1f ps at the %s corner" $worst $tns $timing_corner]
set summary [open $reports/place_summary.txt w]
puts $summary [format "worst_slack_ps %.1f\ntns_ps %.1f" $worst $tns]

# Report the paths across the lane boundary
# Spine to lane paths end at a lane input pin, lane to spine paths start at a lane output pin.
set lanes [get_cells -filter "ref_name == $lane_master" *]
set crossings [list \
  into_lanes [get_pins -of_objects $lanes -filter "direction == input"] \
  out_of_lanes [get_pins -of_objects $lanes -filter "direction == output"]]
foreach {name pins} $crossings {
  report_checks -path_delay max -through $pins -group_path_count 10 -format full_clock_expanded \
    > $reports/place_$name.rpt
  set slack [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -through $pins] 0] slack]]
  puts [format "place: worst slack %s %.1f ps" [string map {_ " "} $name] $slack]
  puts $summary [format "%s_worst_slack_ps %.1f" $name $slack]
}
close $summary

# Write the placed design and the flow netlist
write_db $::env(RESULTS_DIR)/5_place.odb
write_def $::env(RESULTS_DIR)/5_place.def
write_verilog $::env(RESULTS_DIR)/5_place.v

# Fail on what the flow must not carry on with
set faults {}
foreach line [split $sdc_messages \n] {
  if {[regexp {not found|matches nothing|no match} $line]} {
    lappend faults "constraint: $line"
  }
}
tee -variable setup_messages -quiet {check_setup -verbose -unconstrained_endpoints}
foreach line [split $setup_messages \n] {
  if {[string trim $line] ne {}} {
    lappend faults "unconstrained: $line"
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend faults "placement: $message"
}
set block [ord::get_db_block]
set die [$block getDieArea]
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "lane: [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "lane: [$inst getName] leaves the die"
  }
  foreach other $lane_boxes {
    lassign $other name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend faults "lane: [$inst getName] overlaps $name"
    }
  }
  lappend lane_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    lappend faults "supply: $net is not one grid"
  }
}
foreach fault $faults {
  puts "place: $fault"
}
if {[llength $faults] > 0} {
  error "place: [llength $faults] faults"
}
puts "place: constraints, endpoints, lanes, placement and supplies are clean"
