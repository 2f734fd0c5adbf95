# Functional ECO: the batch window of the dealer

set prefix eco_order
set stage_label "eco order"
source $::env(FLOW_ROOT)/top/eco_steps.tcl
source $::env(FLOW_ROOT)/common/held_routing.tcl
set macro_halo $lane_row_halo
set clear_layers {M1 V1 M2}

# Add the new registers and their cones from the changed netlist
source $::env(ECO_CONES)
set expected_changed {u_spine.u_query_in.ready_q$_DFF_P_}
if {[llength $eco_registers] != 20 || [llength $eco_changed] != 1 || [lindex $eco_changed 0] ne $expected_changed} {
  error "eco order: the changed netlist has [llength $eco_registers] new registers read by $eco_changed,\
    not the three back counts and the two window flags read by ready_q alone"
}
puts "eco order: [llength $eco_changed_other] registers whose support differs otherwise (left to the equivalence proof)"
set new_cells [add_cones]
puts "eco order: [llength $eco_registers] registers and [llength $eco_gates] gates from the changed netlist"

# Find the middle of the dealer's offer registers
set offer_registers [list {u_spine.u_dealer.deal_ready$_DFF_P_} {u_spine.u_dealer.deal_ready_after$_DFF_P_}]
set x 0
set y 0
foreach name $offer_registers {
  lassign [[find_inst $name] getLocation] px py
  incr x $px
  incr y $py
}
set centre [list [expr {$x / 2}] [expr {$y / 2}]]

# Share the gates that the routed top already has
# A copied gate whose inputs are the same nets, pin for pin, as those of a start cell of the
# same function is dropped, and its loads take that cell's output. Of several such cells the
# one nearest the dealer is taken. Shared inputs then let the next gate of the cone match in
# turn.
proc cell_function {inst} {
  regexp {^([A-Za-z0-9]+?)x[p0-9]} [[$inst getMaster] getName] -> function
  return $function
}
proc input_map {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return [lsort -stride 2 -index 0 $pins]
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set shared_count 0
set sharing 1
while {$sharing} {
  set sharing 0
  foreach inst $new_cells {
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    set pins [input_map $inst]
    if {"NULL" in [dict values $pins] || [dict size $pins] == 0} {
      continue
    }
    set best ""
    foreach iterm [[lindex [dict values $pins] 0] getITerms] {
      set other [$iterm getInst]
      if {![dict exists $start_cells [$other getName]] || [cell_function $other] ne [cell_function $inst]
          || [input_map $other] ne $pins || [output_of $other] eq "NULL"} {
        continue
      }
      set length [distance [$other getLocation] $centre]
      if {$best eq "" || $length < [lindex $best 1]} {
        set best [list $other $length]
      }
    }
    if {$best eq ""} {
      continue
    }
    set other [lindex $best 0]
    set old_net [output_of $inst]
    foreach iterm [$old_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect [output_of $other]
      }
    }
    set new_cells [lsearch -all -inline -not -exact $new_cells $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old_net
    incr shared_count
    set sharing 1
    break
  }
}
puts "eco order: $shared_count copied gates share start cells"

# Gate each offer with its window flag
# The offer registers hold their frozen logic. Their QN nets carry the inverted offer, so an
# OR2 of the offer's QN and the flag's QN gives the inverted gated offer, and every functional
# load of the offer moves to it. The scan input of the next flop in the chain stays on the
# register itself.
set window_gates {}
foreach offer $offer_registers flag {{u_spine.u_dealer.window_ready_q$_DFF_P_} {u_spine.u_dealer.window_after_q$_DFF_P_}} {
  set offer_net [output_net $offer QN]
  regexp {deal_(ready|ready_after)} $offer -> kind
  set gate [new_cell OR2x2_ASAP7_75t_L ${prefix}_window_$kind]
  set gated [new_net ${prefix}_net_window_$kind]
  set moved 0
  foreach iterm [$offer_net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    $iterm disconnect
    $iterm connect $gated
    incr moved
  }
  if {$moved == 0} {
    error "eco order: $offer has no functional load"
  }
  [$gate findITerm A] connect $offer_net
  [$gate findITerm B] connect [output_net [string map {[ \\[ ] \\]} $flag] QN]
  [$gate findITerm Y] connect $gated
  lappend new_cells $gate
  lappend window_gates $gate
  puts "eco order: [$gate getName] gates $moved loads of $offer with $flag"
}
global_connect

# Seed each new cell where its connections pull it
# A new cell sits at the mean of what it connects to: the loads of a net that it drives,
# and the driver of a net that it reads. Frozen pins stay put, and the new cells settle over
# a few rounds. The new registers start beside the dealer's offer registers.
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set global_fanout 16
set pulls {}
foreach inst $new_cells {
  set anchors {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    set drives [$iterm isOutputSignal]
    if {!$drives && [llength [$net getITerms]] + [llength [$net getBTerms]] > $global_fanout} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [$other isOutputSignal] == $drives} {
        continue
      }
      if {[dict exists $new_names [[$other getInst] getName]]} {
        lappend anchors [list new [[$other getInst] getName]]
      } else {
        lappend anchors [list fixed [pin_point $other]]
      }
    }
    if {!$drives} {
      foreach bterm [$net getBTerms] {
        lappend anchors [list fixed [term_point $bterm]]
      }
    }
  }
  dict set pulls [$inst getName] $anchors
}
set fixed_points {}
foreach entry $eco_registers {
  dict set fixed_points [string map {[ \\[ ] \\]} [lindex $entry 0]] $centre
}
set points $fixed_points
for {set round 0} {$round < 30} {incr round} {
  set next $fixed_points
  dict for {name anchors} $pulls {
    if {[dict exists $fixed_points $name]} {
      continue
    }
    set point [mean_point $anchors $points]
    if {$point ne ""} {
      dict set next $name $point
    }
  }
  set points $next
}
set site_width_dbu [expr {round($site_width * [$block getDbUnitsPerMicron])}]
set row_height_dbu [expr {round($row_height * [$block getDbUnitsPerMicron])}]
foreach inst $new_cells {
  set name [$inst getName]
  if {![dict exists $points $name]} {
    error "eco order: $name has no placed connection to seed it"
  }
  lassign [dict get $points $name] x y
  $inst setLocation [expr {int($x / $site_width_dbu) * $site_width_dbu}] \
    [expr {int($y / $row_height_dbu) * $row_height_dbu}]
  $inst setPlacementStatus PLACED
}
legalize_new
puts "eco order: [moved_count] frozen cells moved by legalizing the new cells"

# Take a global signal from its nearest buffered copy
set retapped [retap_global_inputs $new_cells]
puts "eco order: $retapped new inputs take a nearer copy of a global signal"

# Clock the new registers from a leaf buffer of their own
# The buffer copies the ungated clk leaf of the offer registers, master and parent alike, so
# that the window flags and the offers that they gate share one arrival, and no frozen leaf
# takes a new sink.
set leaves [ungated_leaves]
set names {}
set x 0.0
set y 0.0
foreach entry $eco_registers {
  set name [lindex $entry 0]
  if {[lindex $entry 2] ne "clk"} {
    error "eco order: $name is not clocked by clk"
  }
  lappend names $name
  lassign [pin_point [[find_inst [string map {[ \\[ ] \\]} $name]] findITerm CLK]] px py
  set x [expr {$x + $px}]
  set y [expr {$y + $py}]
}
set register_centre [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
set offer_leaf [[[find_inst [lindex $offer_registers 0]] findITerm CLK] getNet]
set best ""
foreach leaf [dict get $leaves clk] {
  if {[lindex $leaf 0] eq $offer_leaf} {
    set best $offer_leaf
  }
}
if {$best eq ""} {
  error "eco order: the offer registers' clock [$offer_leaf getName] is not an ungated clk leaf"
}
set sibling [[$best getFirstOutput] getInst]
set parent ""
foreach iterm [$sibling getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    set parent [$iterm getNet]
    set input_pin [[$iterm getMTerm] getName]
  }
}
set buffer [new_cell [[$sibling getMaster] getName] ${prefix}_clock_0]
[$buffer findITerm $input_pin] connect $parent
set leaf_net [new_net ${prefix}_clock_net_0]
$leaf_net setSigType CLOCK
foreach iterm [$buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm connect $leaf_net
  }
}
foreach name $names {
  [[find_inst [string map {[ \\[ ] \\]} $name]] findITerm CLK] connect $leaf_net
}
lassign $register_centre cx cy
$buffer setLocation [expr {int($cx / $site_width_dbu) * $site_width_dbu}] [expr {int($cy / $row_height_dbu) * $row_height_dbu}]
$buffer setPlacementStatus PLACED
dict set new_names [$buffer getName] 1
lappend new_cells $buffer
puts "eco order: [llength $names] clk registers of u_spine.u_dealer on ${prefix}_clock_0, a copy of [$sibling getName] ([[$sibling getMaster] getName]) on [$parent getName]"
global_connect
legalize_new

# Splice the new registers into a clk chain
set escaped [lmap name $names {string map {[ \\[ ] \\]} $name}]
splice_chains [dict create "clk u_spine.u_dealer" $escaped] [chain_flops] $reports/eco_order_scan.txt

# Repair the new and touched nets alone
hold_frozen
repair_open 1 {}
legalize_added
# Fence members that repair added stay where the legalizer put them, inside their fence
proc outside_fences {insts} {
  return [lmap inst $insts {expr {[$inst getGroup] eq "NULL" ? $inst : [continue]}}]
}
proc open_net_names {} {
  set names {}
  foreach net [touched_nets] {
    dict set names [$net getName] 1
  }
  return $names
}
# Drop the names of new cells that repair removed again
set added {}
set gone 0
foreach name [dict keys $new_names] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    dict unset new_names $name
    incr gone
  } else {
    lappend added $inst
  }
}
puts "eco order: $gone new cells removed again by repair"
set shifted [place_clear [outside_fences $added] [open_net_names] 20]
puts "eco order: $shifted new cells moved to sites clear of the wires that stay"
puts "eco order: [moved_count] frozen cells moved after repair"
check_placement
puts "eco order: [dict size $new_names] cells added in all"

# Route the new and touched nets with every other net's wires held
set eco_nets [touched_nets]
set violations [route_nets_held $eco_nets $reports/eco_order_drc.rpt]
puts "eco order: $violations DRC violations after routing [llength $eco_nets] nets"

# Repair the new paths once more on extracted wires
# Placement estimates read the frozen routes badly, so the first repair may stop short. The
# routed ECO is extracted and the new cells alone are repaired with a margin on the extracted
# wires. Repair can add and resize cells, so every new cell is placed clear of the wires that
# stay once more, and every new and touched net is routed again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/13_order_first.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/13_order_first.spef
}
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_open 0 {-setup_margin 45}
legalize_added
set added {}
set all_new {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
    lappend all_new $inst
    if {![dict exists $before_cells [$inst getName]]} {
      lappend added $inst
    }
  }
}
set shifted [place_clear [outside_fences $all_new] [open_net_names] 20]
puts "eco order: [llength $added] cells added by the second repair, $shifted new cells moved clear of held wires"
set second_nets [touched_nets]
set violations [route_nets_held $second_nets $reports/eco_order_second_drc.rpt]
puts "eco order: $violations DRC violations after routing [llength $second_nets] nets of the second repair"
file delete $::env(RESULTS_DIR)/13_order_first.spef

# Check that every member of a fence stands inside it
set fence_faults 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach inst [$group getInsts] {
    set cell [$inst getBBox]
    set inside 0
    foreach box [$region getBoundaries] {
      if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      set new [expr {[dict exists $start_cells [$inst getName]] ? "frozen" : "new"}]
      puts "eco order: the $new cell [$inst getName] ([[$inst getMaster] getName]) of the fence [$region getName] stands outside it"
      incr fence_faults
    }
  }
}
if {$fence_faults > 0} {
  error "eco order: $fence_faults fence members stand outside their fences"
}

# Fill, check, write and report
finish_stage 13_order

# Report the paths through the window flags
set window_pins [get_pins -quiet {u_spine.u_dealer.window_*/QN}]
if {[llength $window_pins] != 2} {
  error "eco order: [llength $window_pins] window flag outputs found, not 2"
}
report_checks -path_delay max -scenes slow -through $window_pins -group_path_count 5 -digits 1 \
  > $reports/eco_order_window_paths.rpt
report_checks -path_delay max -scenes slow -to [get_pins -quiet {u_spine.u_dealer.window_*/D}] -group_path_count 5 \
  -digits 1 > $reports/eco_order_window_inputs.rpt
