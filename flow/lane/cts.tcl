# Lane clock tree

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
read_db $::env(RESULTS_DIR)/5_place.odb
read_sdc $::env(LANE_SDC)
set_layer_parasitics
set_dont_use $dont_use_cells
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock
# The tree builder would give them a separate macro tree. They get an early branch instead.
set clock_net [$block findNet clk]
set srams {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] isBlock]} {
    lappend srams [list [$iterm getInst] [[$iterm getMTerm] getName]]
  }
}
foreach sram $srams {
  lassign $sram inst pin
  [$inst findITerm $pin] disconnect
}
puts "cts: [llength $srams] SRAM clock pins taken off clk"

# Build the tree
# It runs through the clock gates, and each gated net gets a separate tree.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
report_cts -out_file $reports/cts.rpt

# Check that each gated net has a tree
set gate_masters {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_clock_gate]} {
    lappend gate_masters [get_property $cell name]
  }
}
set tree_masters [concat $clock_root_buffer $clock_buffers]
set gated 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $gate_masters} {
    continue
  }
  incr gated
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni $tree_masters} {
        error "cts: [$inst getName] drives [[$iterm getInst] getName] without a tree"
      }
    }
  }
}
puts "cts: $gated gated nets, each with a tree"

# Estimate wires from the extraction rules from here on
# The clock wire value above serves the tree builder. The branches and the repairs are timed
# with the rules, which are closer to the routed lane.
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# Build an early branch to each SRAM clock pin
# Each branch is a chain of buffers from the clock port, one every sram_branch_step um, so
# that it reaches the SRAM well before the tree reaches the flops that drive its inputs.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set start_y [expr {[$core yMin] / double($dbu)}]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach sram $srams {
  lassign $sram inst pin
  set name [$inst getName]

  # Place the last buffer beside the pin, on the core side of the macro
  set pin_box [[$inst findITerm $pin] getBBox]
  set macro_box [$inst getBBox]
  set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
  if {[$pin_box xMin] < $core_middle} {
    set end_x [expr {[$macro_box xMax] + $halo}]
  } else {
    set end_x [expr {[$macro_box xMin] - $halo - [$buffer_master getWidth]}]
  }
  set end_x [expr {double($end_x) / $dbu}]
  set end_y [expr {min([$pin_box yMin], [$core yMax] - [$buffer_master getHeight]) / double($dbu)}]

  # Chain the buffers back from the pin to the port
  # They stand along a path that runs north from the port and then across to the pin, which
  # keeps the branch off the macros and their pin edges.
  [$inst findITerm $pin] connect $clock_net
  set rise [expr {abs($end_y - $start_y)}]
  set length [expr {$rise + abs($end_x - $start_x)}]
  set stages [expr {int(ceil($length / $sram_branch_step))}]
  set load [get_pins $name/$pin]
  for {set stage $stages} {$stage >= 0} {incr stage -1} {
    set distance [expr {$length * $stage / $stages}]
    if {$distance <= $rise} {
      set x $start_x
      set y [expr {$start_y + $distance * ($end_y > $start_y ? 1 : -1)}]
    } else {
      set x [expr {$start_x + ($distance - $rise) * ($end_x > $start_x ? 1 : -1)}]
      set y $end_y
    }
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $load -location [list $x $y] \
      -buffer_name ${name}_clock -net_name ${name}_clock]
    set load [get_pins [get_full_name $buffer]/A]
  }
}

# Delay each SRAM clock pin to its lead
estimate_parasitics -placement
set branch_report [open $reports/cts_sram_branch.txt w]
foreach pin [sram_clock_pins] {
  set line [trim_sram_branch $pin {estimate_parasitics -placement} $sram_trim_margin]
  puts "cts: $line"
  puts $branch_report $line
}
close $branch_report

# Buffer the inputs that reach logic
# Sign-off requires a buffer or a register right behind each switching port.
foreach port [get_ports -filter "direction == input"] {
  set net [get_nets -of_objects $port]
  if {[get_full_name $port] eq "clk" || [llength $net] == 0} {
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
    set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
    insert_buffer -buffer_cell $port_buffer -net $net \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$core yMin]]] \
      -buffer_name [get_full_name $port]_buffer -net_name [get_full_name $port]_buffer
    puts "cts: buffered input [get_full_name $port]"
  }
}

# Constrain the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_design
repair_timing -setup
# The kit hold cells are barred from logic repair but give more delay for their area here.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells
detailed_placement
check_placement
estimate_parasitics -placement

# Report timing at both corners
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 1 > $reports/cts_hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/cts_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
report_clock_latency > $reports/cts_latency.rpt
report_design_area > $reports/cts_area.rpt
tee -variable worst -quiet {report_worst_slack -max -digits 1}
tee -variable tns -quiet {report_tns -max -digits 1}
tee -variable hold -quiet {report_worst_slack -min -digits 1}
set worst [lindex $worst end]
set tns [lindex $tns end]
set hold [lindex $hold end]
puts "cts: worst slack $worst ps, TNS $tns ps, worst hold $hold ps"
set summary [open $reports/cts_summary.txt w]
puts $summary "worst_slack_ps $worst\ntns_ps $tns\nworst_hold_ps $hold"
close $summary

write_db $::env(RESULTS_DIR)/6_cts.odb
