# Lane placement

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/lane/settings.tcl
set_thread_count $thread_count

read_db $::env(RESULTS_DIR)/4_stitch.odb
read_libraries $timing_corner
tee -variable sdc_messages [list read_sdc $::env(LANE_SDC)]
set_layer_parasitics
set_dont_use $dont_use_cells
set reports $::env(REPORTS_DIR)

# Place for timing from the stitched netlist
# The derates of the constraints apply, so the placer sees the 5% on-chip variation.
global_placement -timing_driven -density $place_density -skip_initial_place

# Repair slew, load and fanout
# The functional constraints hold scan_en at 0, and the repair leaves a constant net alone.
# Free it for the repair so that its net, which reaches all flops, gets a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_connect

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_design_area > $reports/place_area.rpt
tee -variable worst -quiet {report_worst_slack -max -digits 1}
tee -variable tns -quiet {report_tns -max -digits 1}
set worst [lindex $worst end]
set tns [lindex $tns end]
puts "place: worst slack $worst ps, TNS $tns ps at the $timing_corner corner"
set summary [open $reports/place_summary.txt w]
puts $summary "worst_slack_ps $worst\ntns_ps $tns"
close $summary

# Write the placed design and the flow netlist
write_db $::env(RESULTS_DIR)/5_place.odb
write_def $::env(RESULTS_DIR)/5_place.def
write_verilog $::env(RESULTS_DIR)/5_place.v

# Fail on what the flow must not carry on with
set faults {}
foreach line [split $sdc_messages \n] {
  if {[regexp {not found|does nothing} $line]} {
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
foreach inst [[ord::get_db_block] getInsts] {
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
puts "place: constraints, endpoints, placement and supplies are clean"
