# Functional ECO: the ERRORS register

set prefix eco_errors
set stage_label "eco errors"
source $::env(FLOW_ROOT)/top/eco_steps.tcl

# Add the new registers and their cones from the changed netlist
source $::env(ECO_CONES)
set new_cells [add_cones]
puts "eco errors: [llength $eco_registers] registers and [llength $eco_gates] gates from the changed netlist"

# Add the ERRORS term to the read data
# The frozen read mux gives 0 at 0x0014, so its cone is kept, and each of reg_rdata[15:0]
# takes the copied count ORed in while a read of ERRORS loads it. The register side's reset
# is the synchronizer's steady_n or test_mode, as in the frozen netlist.
set read_gates {
  {test_mode_n   INVx1   {A port:test_mode}}
  {reset         NAND2x1 {A old:u_spine.u_reg_reset.steady_n$_DFF_P_/QN B gate:test_mode_n}}
  {address_high  OR5x1   {A port:reg_addr[15] B port:reg_addr[14] C port:reg_addr[13] D port:reg_addr[12] E port:reg_addr[11]}}
  {address_mid   OR5x1   {A port:reg_addr[10] B port:reg_addr[9] C port:reg_addr[8] D port:reg_addr[7] E port:reg_addr[6]}}
  {address_low   OR4x1   {A port:reg_addr[5] B port:reg_addr[3] C port:reg_addr[1] D port:reg_addr[0]}}
  {address_zero  NOR3x1  {A gate:address_high B gate:address_mid C gate:address_low}}
  {read          INVx1   {A port:reg_write}}
  {access        AND5x1  {A gate:address_zero B port:reg_addr[4] C port:reg_addr[2] D port:reg_req E old:u_spine.u_regs.ack_q$_DFFE_PP_/QN}}
  {load_n        NAND3x1 {A gate:access B gate:reset C gate:read}}
}
proc read_net {ref} {
  global prefix
  lassign [split $ref :] kind name
  switch $kind {
    port {return [port_net $name]}
    old {return [output_net {*}[split $name /]]}
    gate {return [new_net ${prefix}_net_read_$name]}
  }
}
foreach entry $read_gates {
  lassign $entry name base inputs
  set inst [new_cell ${base}_ASAP7_75t_L ${prefix}_read_$name]
  lappend new_cells $inst
  dict for {pin ref} $inputs {
    [$inst findITerm $pin] connect [read_net $ref]
  }
  [$inst findITerm Y] connect [new_net ${prefix}_net_read_$name]
}
for {set bit 0} {$bit < 16} {incr bit} {
  set register [find_inst "u_spine.u_regs.reg_rdata\[$bit\]\$_DFFE_PP_"]
  set data [$register findITerm D]
  set frozen_net [$data getNet]
  set count_bit [expr {$bit + 18}]
  set term [new_cell NOR2x1_ASAP7_75t_L ${prefix}_read_term_$bit]
  [$term findITerm A] connect [new_net ${prefix}_net_read_load_n]
  [$term findITerm B] connect [output_net "u_spine.u_status_sync.dst_data\[$count_bit\]\$_DFFE_PP_" QN]
  [$term findITerm Y] connect [new_net ${prefix}_net_read_term_$bit]
  set merge [new_cell OR2x2_ASAP7_75t_L ${prefix}_read_data_$bit]
  [$merge findITerm A] connect $frozen_net
  [$merge findITerm B] connect [new_net ${prefix}_net_read_term_$bit]
  $data disconnect
  $data connect [new_net ${prefix}_net_read_data_$bit]
  [$merge findITerm Y] connect [new_net ${prefix}_net_read_data_$bit]
  lappend new_cells $term $merge
}
puts "eco errors: [expr {[llength $read_gates] + 32}] gates for the ERRORS read"

# Connect the supplies and the scan enables
# SE takes the enable net of the nearest frozen scan flop, later, with the chain.
global_connect

# Seed each new cell where its connections pull it
# A new cell sits at the mean of what it connects to: the loads of a net that it drives,
# and the driver of a net that it reads. Frozen pins stay put, and the new cells settle over
# a few rounds.
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set global_fanout 16
set points {}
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
# Put each new register beside the frozen cells of its unit
# The count goes beside the result merge's output register and the copy's new bits beside its
# frozen bits. The gates between them then settle along the way.
set register_homes {
  u_spine.u_result_merge.error_count {u_spine.u_result_merge.out_*}
  u_spine.u_result_merge.errors_taken_q {u_spine.u_result_merge.out_*}
  u_spine.u_status_sync.held_data    {u_spine.u_status_sync.held_data*}
  u_spine.u_status_sync.dst_data     {u_spine.u_status_sync.dst_data*}
}
set homes {}
dict for {base pattern} $register_homes {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [dict exists $start_cells [$inst getName]]} {
      lassign [$inst getLocation] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
  }
  if {$count == 0} {
    error "eco errors: no frozen cell matches $pattern"
  }
  dict set homes $base [list [expr {$x / $count}] [expr {$y / $count}]]
}
set fixed_points {}
foreach entry $eco_registers {
  set name [lindex $entry 0]
  regexp {^(.*)\[\d+\]} $name -> base
  if {![dict exists $homes $base]} {
    error "eco errors: no home for the new register $name"
  }
  dict set fixed_points $name [dict get $homes $base]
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
    error "eco errors: $name has no placed connection to seed it"
  }
  lassign [dict get $points $name] x y
  $inst setLocation [expr {int($x / $site_width_dbu) * $site_width_dbu}] \
    [expr {int($y / $row_height_dbu) * $row_height_dbu}]
  $inst setPlacementStatus PLACED
}

legalize_new
puts "eco errors: [moved_count] frozen cells moved by legalizing the new cells"

# Take a global signal from its nearest buffered copy
# Resets, test_mode and other wide nets were left out of the seeds. Each new input on one of
# them moves to the copy of that net, behind buffers only, that has a pin nearest to it.
set retapped [retap_global_inputs $new_cells]
puts "eco errors: $retapped new inputs take a nearer copy of a global signal"
set far 0
set placement_report [open $reports/eco_errors_placement.txt w]
foreach inst $new_cells {
  lassign [dict get $points [$inst getName]] x y
  set location [$inst getLocation]
  set units [$block getDbUnitsPerMicron]
  set distance [expr {(abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)) / $units}]
  if {$distance > 20} {
    incr far
  }
  puts $placement_report [format "%s seed %.1f %.1f placed %.1f %.1f" [$inst getName] [expr {$x / $units}] \
    [expr {$y / $units}] [expr {[lindex $location 0] / double($units)}] [expr {[lindex $location 1] / double($units)}]]
}
close $placement_report
puts "eco errors: [llength $new_cells] new cells placed, $far more than 20 um from their seed"

# Collect the ungated leaves of each clock
set leaves [ungated_leaves]

# Give each unit's new registers a leaf buffer of their own
# The buffer copies the nearest ungated leaf of the clock, master and parent alike, so that
# its arrival follows that leaf's, and no frozen leaf takes a new sink.
set clock_groups {}
foreach entry $eco_registers {
  lassign $entry name master clock
  set unit [join [lrange [split $name .] 0 end-1] .]
  dict lappend clock_groups "$clock $unit" $name
}
set leaf_index 0
set clock_report [open $reports/eco_errors_clock.txt w]
dict for {key names} $clock_groups {
  lassign $key clock unit
  set x 0.0
  set y 0.0
  foreach name $names {
    lassign [pin_point [[find_inst $name] findITerm CLK]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set centre [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
  set best ""
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf net driver_point sinks
    set length [distance $centre $driver_point]
    if {$best eq "" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  set sibling [[$best getFirstOutput] getInst]
  set parent ""
  foreach iterm [$sibling getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set parent [$iterm getNet]
      set input_pin [[$iterm getMTerm] getName]
    }
  }
  set buffer [new_cell [[$sibling getMaster] getName] ${prefix}_clock_$leaf_index]
  [$buffer findITerm $input_pin] connect $parent
  set leaf_net [new_net ${prefix}_clock_net_$leaf_index]
  $leaf_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $leaf_net
    }
  }
  foreach name $names {
    [[find_inst $name] findITerm CLK] connect $leaf_net
  }
  lassign $centre cx cy
  $buffer setLocation [expr {int($cx / $site_width_dbu) * $site_width_dbu}] [expr {int($cy / $row_height_dbu) * $row_height_dbu}]
  $buffer setPlacementStatus PLACED
  dict set new_names [$buffer getName] 1
  lappend new_cells $buffer
  puts "eco errors: [llength $names] $clock registers of $unit on ${prefix}_clock_$leaf_index, a copy of [$sibling getName] ([[$sibling getMaster] getName])"
  puts $clock_report "$clock $unit ${prefix}_clock_$leaf_index copies [$sibling getName] on [$parent getName]: [join $names { }]"
  incr leaf_index
}
close $clock_report
global_connect
legalize_new

# Splice the new registers into a chain of their own clock
set groups {}
foreach entry $eco_registers {
  lassign $entry name master clock
  set unit [join [lrange [split $name .] 0 end-1] .]
  dict lappend groups "$clock $unit" $name
}
splice_chains $groups [chain_flops] $reports/eco_errors_scan.txt

# Repair the new and touched nets alone
hold_frozen
repair_open 1 {}

# Legalize what repair added
legalize_added
puts "eco errors: [moved_count] frozen cells moved after repair"
check_placement
puts "eco errors: [dict size $new_names] cells added in all"

# Route the touched nets again
set eco_nets [touched_nets]
set violations [route_nets $eco_nets $reports/eco_errors_drc.rpt]
puts "eco errors: $violations DRC violations after routing [llength $eco_nets] nets"

# Repair the new paths once more on extracted wires
# Placement estimates read the frozen routes badly, so the first repair may stop short. The
# routed ECO is extracted, the new cells alone are repaired with a margin on the extracted
# wires, and the nets that this changes are routed again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/9_errors_first.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/9_errors_first.spef
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before_nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
}
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_open 0 {-setup_margin 45}
legalize_added
set second_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $before_nets $name]
    || [dict get $before_nets $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]}]
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {![dict exists $before_cells $inst_name] || [dict get $before_cells $inst_name] ne
        [list [[[$iterm getInst] getMaster] getName] [[$iterm getInst] getLocation]]} {
      set changed 1
    }
  }
  if {$changed} {
    lappend second_nets $net
  }
}
set violations [route_nets $second_nets $reports/eco_errors_second_drc.rpt]
puts "eco errors: $violations DRC violations after routing [llength $second_nets] nets of the second repair"
file delete $::env(RESULTS_DIR)/9_errors_first.spef

# Fill, check, write and report
finish_stage 9_errors

# Report the paths through the new count
set count_pins [get_pins -quiet {u_spine.u_result_merge.error_count*/QN}]
if {[llength $count_pins] != 16} {
  error "eco errors: [llength $count_pins] count register outputs found, not 16"
}
report_checks -path_delay max -scenes slow -through $count_pins -group_path_count 5 -digits 1 \
  > $reports/eco_errors_count_paths.rpt
