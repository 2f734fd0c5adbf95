# Top clock tree

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl
source $::env(FLOW_ROOT)/top/strip.tcl
source $::env(FLOW_ROOT)/scripts/tap_arrivals.tcl
set_thread_count $thread_count

# Load the slow and fast corners
# The lanes are timed through the views of the routed lane, one for each corner.
define_corners slow fast
foreach corner {slow fast} lane_lib [list $::env(LANE_SLOW_LIB) $::env(LANE_FAST_LIB)] {
  foreach lib [concat [liberty_files $corner] $lane_lib] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/5_place.odb
read_sdc $::env(TOP_SDC)
skip_noise_repair
set_layer_parasitics
set_dont_use $dont_use_cells
foreach vt [lrange $vt_flavors 1 end] {
  set_dont_use [get_lib_cells *DFF*_ASAP7_75t_$vt_tag($vt)]
}
set reports $::env(REPORTS_DIR)

# Build the H-tree
source $::env(FLOW_ROOT)/top/htree.tcl

# Find the clock gates
set gate_masters {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_clock_gate]} {
    lappend gate_masters [get_property $cell name]
  }
}
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $gate_masters} {
    lappend gates $inst
  }
}

# Upsize the gates
# The ICGx1 of the RTL gives a slow edge into the root of its tree, and the larger cell of the
# same function saves about 20 ps below each gate.
set gate_cell ICGx3_ASAP7_75t_L
foreach gate $gates {
  $gate swapMaster [[ord::get_db] findMaster $gate_cell]
}

# Cut pins into stretches along x, column by column
# A stretch holds at most size pins and spans at most span um.
proc stretches {iterms size span} {
  set by_column {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    dict lappend by_column [column_of $x] [list $x $iterm]
  }
  set limit [units_of $span]
  set result {}
  foreach column [lsort -integer [dict keys $by_column]] {
    set pins [lsort -integer -index 0 [dict get $by_column $column]]
    set runs {}
    set run {}
    foreach item $pins {
      if {[llength $run] > 0 && [lindex $item 0] - [lindex $run 0 0] > $limit} {
        lappend runs $run
        set run {}
      }
      lappend run $item
    }
    lappend runs $run
    foreach run $runs {
      set count [expr {int(ceil([llength $run] / double($size)))}]
      for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * [llength $run] / $count}]
        set last [expr {($part + 1) * [llength $run] / $count - 1}]
        lappend result [list $column [lmap item [lrange $run $first $last] {lindex $item 1}]]
      }
    }
  }
  return $result
}

# Place an instance at the centre of its loads
proc place_amid {inst loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    set box [[$load getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $inst setPlacementStatus PLACED
}

# Connect each gate to the tap of its register column
# A gate is placed amid its registers, so that its tree starts from their middle. A bank that
# spreads over several columns keeps a single gate. Copies per column would shorten the gated trees,
# but the equivalence check finds no partner in the RTL for a copied gate.
set gated_nets {}
foreach gate $gates {
  set clock_iterm {}
  set output {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[$iterm getNet] ne "NULL" && [$iterm getNet] in $spine_tap_nets} {
      set clock_iterm $iterm
    }
  }
  set gated_net [$output getNet]
  $gated_net setSigType CLOCK
  lappend gated_nets [$gated_net getName]
  if {$clock_iterm eq {}} {
    continue
  }
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  place_amid $gate $loads
  $clock_iterm disconnect
  $clock_iterm connect [lindex $spine_tap_nets [column_of [lindex [$gate getLocation] 0]]]
}
global_connect
puts "cts: [llength $gates] clock gates placed amid their registers"

# Group the ungated registers under branch buffers
# Under a tap, a gated register sits behind the tap tree, its gate and the gate tree. An
# ungated register gets the same depth from a branch buffer in place of the gate, one for each
# stretch of its column.
set branch_buffer BUFx4_ASAP7_75t_L
set branch_size 32
set branch_span 50.0
set branch_nets {}
foreach column {0 1 2 3} tap_net $spine_tap_nets {
  set registers {}
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni $gate_masters} {
      lappend registers $iterm
    }
  }
  set part 0
  foreach stretch [stretches $registers $branch_size $branch_span] {
    set pins [lindex $stretch 1]
    set name clock_spine_branch${column}_$part
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $branch_buffer] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tap_net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    place_amid $inst $pins
    lappend branch_nets [$net getName]
    incr part
  }
}
global_connect
puts "cts: [llength $branch_nets] branch buffers for the ungated registers"

# Let clock cells join the region of the registers that they drive
# The fenced spine units keep other cells out, and the legalizer would push a gate, branch or
# tree buffer placed amid the registers of a unit out of the fence. A cell whose
# clock net reaches only members of one region joins that region, from the leaves upwards.
proc adopt_clock_cells {} {
  set block [ord::get_db_block]
  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![$inst isFixed] && [$inst getGroup] eq "NULL"} {
        lappend drivers [list $inst $net]
      }
    }
  }
  set adopted 0
  set changed 1
  while {$changed} {
    set changed 0
    set waiting {}
    foreach item $drivers {
      lassign $item inst net
      set groups {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set group [[$iterm getInst] getGroup]
          dict set groups [expr {$group eq "NULL" ? "" : [$group getName]}] $group
        }
      }
      if {[dict size $groups] == 1 && [lindex [dict keys $groups] 0] ne ""} {
        [lindex [dict values $groups] 0] addInst $inst
        incr adopted
        set changed 1
      } else {
        lappend waiting $item
      }
    }
    set drivers $waiting
  }
  puts "cts: $adopted clock cells joined the regions of their registers"
}

# Legalize the gates and branches ahead of the tree
adopt_clock_cells
detailed_placement
check_placement

# Build the spine trees and the register clock tree
# Only the listed nets get trees, and the H-tree above the taps stays as it is. All gated nets
# are listed, because a gated net left out gets no tree at all.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 20
set cluster_size 32
set cluster_diameter 60
set other_clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] ne $clock_port} {
      lappend other_clock_nets [get_full_name [get_nets -of_objects $source]]
    }
  }
}
set tree_roots [concat [lmap net $spine_tap_nets {$net getName}] $gated_nets $branch_nets $other_clock_nets]
clock_tree_synthesis -clk_nets $tree_roots -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter
report_cts -out_file $reports/cts.rpt
adopt_clock_cells
detailed_placement
check_placement
estimate_parasitics -placement

# Find the target from the lane view
# The registers of a lane see the arrival at its pin plus the clock tree delay inside the lane,
# which the view gives against the slew at the pin. The spine registers aim at the same time.
set lane_arrivals {}
set lane_slews {}
foreach tap [clock_taps] {
  if {[[$block findInst [get_full_name [get_cells -of_objects $tap]]] isBlock]} {
    lappend lane_arrivals [tap_middle [tap_arrival $tap slow]]
    lappend lane_slews [tap_rise_slew $tap slow]
    set lane_pin_name [get_property $tap lib_pin_name]
  }
}
set lane_arrival [expr {[tcl::mathop::+ {*}$lane_arrivals] / [llength $lane_arrivals]}]
set lane_slew [expr {[tcl::mathop::+ {*}$lane_slews] / [llength $lane_slews]}]
set lane_delay [lane_tree_delay $::env(LANE_SLOW_LIB) $lane_pin_name max_clock_tree_path $lane_slew]
set target [expr {$lane_arrival + $lane_delay}]
puts [format "cts: lane pins at %.1f ps, slew %.1f ps, %.1f ps inside the lane, target %.1f ps at the slow corner" \
  $lane_arrival $lane_slew $lane_delay $target]

# Delay the early leaves
# The tree builder does not balance gated branches against each other, and some leaf nets
# reach their registers early. Each round puts one more buffer in front of the registers of
# each leaf net whose mean arrival lies more than pad_threshold before the target.
set pad_cell BUFx8_ASAP7_75t_L
set pad_threshold 10.0
set pad_rounds 6
set spine_taps [lmap iterm $spine_tap_pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
set pads {}
for {set round 1} {$round <= $pad_rounds} {incr round} {
  estimate_parasitics -placement
  set leaves {}
  foreach tap $spine_taps {
    foreach sink [tap_sinks $tap] {
      dict lappend leaves [get_full_name [get_nets -of_objects $sink]] $sink
    }
  }
  set early {}
  dict for {net sinks} $leaves {
    set sum 0.0
    foreach sink $sinks {
      set sum [expr {$sum + [tap_middle [tap_arrival $sink slow]]}]
    }
    if {$target - $sum / [llength $sinks] > $pad_threshold} {
      lappend early $sinks
    }
  }
  foreach sinks $early {
    set x 0
    set y 0
    foreach sink $sinks {
      set box [[$block findInst [get_full_name [get_cells -of_objects $sink]]] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set location [list [microns_of [expr {$x / [llength $sinks]}]] [microns_of [expr {$y / [llength $sinks]}]]]
    set pad [insert_buffer -buffer_cell $pad_cell -load_pins $sinks -location $location \
      -buffer_name clock_pad -net_name clock_pad]
    [[[$block findInst [get_full_name $pad]] findITerm Y] getNet] setSigType CLOCK
    lappend pads $pad
  }
  set padded [llength $early]
  puts "cts: round $round, $padded of [dict size $leaves] leaf nets delayed"
  if {$padded == 0} {
    break
  }
  adopt_clock_cells
  detailed_placement
}
set_dont_touch $pads
check_placement

# Constrain the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

estimate_parasitics -placement

# Repair slew, load and fanout
# The gates moved to their registers, which stretches their enable and scan_en nets. The
# functional constraints hold scan_en at 0, and repair leaves a constant net alone. The net is
# freed for this step.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
adopt_new_cells
detailed_placement

# Repair setup, then hold at both corners
# The kit hold cells are barred from logic repair but give more delay for their area.
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -setup
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use_cells
adopt_new_cells
detailed_placement
check_placement
estimate_parasitics -placement

# Measure the hold buffers against the cell area
# Cell area counts only the top standard cells, without the lanes, taps and end caps.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} {
    continue
  }
  set area [expr {[microns_of [$master getWidth]] * [microns_of [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before_hold [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set hold_limit 10.0
puts [format "cts: %d hold buffers, %.1f um2, %.2f%% of %.1f um2 of cells, limit %g%%: %s" \
  $hold_count $hold_area $hold_share $cell_area $hold_limit [expr {$hold_share < $hold_limit ? "PASS" : "FAIL"}]]

# Report timing at both corners
proc worst_slack_at {delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
  return [sta::time_sta_ui [$path slack]]
}
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -sort_by_slack -digits 1 > $reports/cts_hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 1 > $reports/cts_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
report_clock_latency -include_internal_latency > $reports/cts_latency.rpt
report_design_area > $reports/cts_area.rpt
set figures [dict create \
  worst_slack_ps [worst_slack_at max slow] \
  tns_ps [sta::total_negative_slack -max] \
  worst_hold_slow_ps [worst_slack_at min slow] \
  worst_hold_fast_ps [worst_slack_at min fast] \
  hold_buffers $hold_count \
  hold_buffer_area_um2 $hold_area \
  cell_area_um2 $cell_area \
  hold_buffer_share_pct $hold_share]
set summary [open $reports/cts_summary.txt w]
dict for {name value} $figures {
  puts $summary [format "%s %.2f" $name $value]
}
close $summary
puts [format "cts: worst slack %.1f ps, TNS %.1f ps, worst hold %.1f ps at the slow and %.1f ps at the fast corner" \
  [dict get $figures worst_slack_ps] [dict get $figures tns_ps] \
  [dict get $figures worst_hold_slow_ps] [dict get $figures worst_hold_fast_ps]]

# Write the design with its tree
write_db $::env(RESULTS_DIR)/6_cts.odb
write_def $::env(RESULTS_DIR)/6_cts.def
write_verilog $::env(RESULTS_DIR)/6_cts.v
