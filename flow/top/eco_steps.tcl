# Shared steps of the functional ECO stages

# The stage sets prefix and stage_label, and ECO_START names the routed top it starts from.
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
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_layer_parasitics
set_dont_use $dont_use_cells
set reports $::env(REPORTS_DIR)
set db [ord::get_db]
set block [ord::get_db_block]

# Record the start
set start_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set start_nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
}
puts "$::stage_label: start with [dict size $start_cells] cells and [dict size $start_nets] signal and clock nets"

# Open the incremental global route before the netlist changes
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental

# Find objects of the routed top
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "$::stage_label: no instance $name in the routed top"
  }
  return $inst
}
proc output_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${inst_name}_$pin"]
    $iterm connect $net
  }
  return $net
}
# Take an input port after its port buffer, as the frozen logic does
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "$::stage_label: no port net $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}
proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}
proc new_cell {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "$::stage_label: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "$::stage_label: cannot create $name"
  }
  return $inst
}

# Add new registers and the gates of their cones, as the cone script lists them
# Each register is built as the scan twin of its synthesized flop, as the scan swap does.
proc add_cones {} {
  global eco_registers eco_gates eco_pins scan_twin
  set new_cells {}
  foreach entry $eco_registers {
    lassign $entry name master clock
    regexp {^(.*)(_ASAP7_75t_[A-Z]+)$} $master -> base flavor
    # Escape the bit index as the frozen registers have it, so that readers of the DEF and
    # the netlist take the name as one identifier and not as a bus bit
    set inst [new_cell $scan_twin($base)$flavor [string map {[ \\[ ] \\]} $name]]
    lappend new_cells $inst
  }
  foreach entry $eco_gates {
    lassign $entry name master
    lappend new_cells [new_cell $master $name]
  }
  foreach entry $eco_pins {
    lassign $entry name pin kind target
    switch $kind {
      new {set net [new_net $target]}
      old {set net [output_net {*}$target]}
      port {set net [port_net $target]}
    }
    [[find_inst $name] findITerm $pin] connect $net
  }
  return $new_cells
}

# Measure between cells and ports
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $b 1] - [lindex $a 1])}]
}
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc term_point {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Average the points that pull a new cell
proc mean_point {anchors points} {
  set x 0.0
  set y 0.0
  set count 0
  foreach anchor $anchors {
    lassign $anchor kind value
    if {$kind eq "new"} {
      if {![dict exists $points $value]} {
        continue
      }
      set value [dict get $points $value]
    }
    set x [expr {$x + [lindex $value 0]}]
    set y [expr {$y + [lindex $value 1]}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Count the frozen cells that moved
proc moved_count {} {
  global start_cells
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
      incr moved
    }
  }
  return $moved
}

# Legalize the new cells alone
proc legalize_new {} {
  global new_names
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Take a global signal from its nearest buffered copy
# Resets, test_mode and other wide nets were left out of the seeds. Each new input on one of
# them moves to the copy of that net, behind buffers only, that has a pin nearest to it.
proc signal_copies {net} {
  set copies [list $net]
  set index 0
  while {$index < [llength $copies]} {
    set current [lindex $copies $index]
    incr index
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $copies} {
          lappend copies [$output getNet]
        }
      }
    }
  }
  return $copies
}
proc retap_global_inputs {cells} {
  global global_fanout new_names
  set retapped 0
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"
          || [llength [$net getITerms]] + [llength [$net getBTerms]] <= $global_fanout} {
        continue
      }
      set point [pin_point $iterm]
      set best $net
      set best_length ""
      foreach copy [signal_copies $net] {
        foreach other [$copy getITerms] {
          if {[dict exists $new_names [[$other getInst] getName]]} {
            continue
          }
          set length [distance [pin_point $other] $point]
          if {$best_length eq "" || $length < $best_length} {
            set best $copy
            set best_length $length
          }
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr retapped
      }
    }
  }
  return $retapped
}

# Trace a clock net up to its port
# The result is the port name, or "gated" behind a clock gate, or "none". Inverters count, so
# that a leaf of the wrong polarity is never taken.
set clock_sources {}
proc clock_source {net} {
  global clock_sources
  if {[dict exists $clock_sources $net]} {
    return [dict get $clock_sources $net]
  }
  set result none
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [list [$bterm getName] 0]
    }
  }
  set driver [$net getFirstOutput]
  if {$result eq "none" && $driver ne "NULL"} {
    set master [[$driver getInst] getMaster]
    set master_name [$master getName]
    if {[string match ICG* $master_name]} {
      set result gated
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set input_net "NULL"
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input_net [$iterm getNet]
        }
      }
      if {$input_net ne "NULL"} {
        set upstream [clock_source $input_net]
        if {[llength $upstream] == 2} {
          lassign $upstream port parity
          if {[string match INV* $master_name]} {
            set parity [expr {1 - $parity}]
          }
          set result [list $port $parity]
        } else {
          set result $upstream
        }
      }
    }
  }
  dict set clock_sources $net $result
  return $result
}

# Collect the ungated leaves of each clock
# A leaf is a buffer output that clocks flops directly, from the clock port without a gate.
proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$inst findITerm SI] ne "NULL"}]
}
proc ungated_leaves {} {
  set block [ord::get_db_block]
  set leaves {clk {} clk_reg {}}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [is_flop [$iterm getInst]]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      continue
    }
    set source [clock_source $net]
    if {[llength $source] == 2 && [lindex $source 1] == 0 && [dict exists $leaves [lindex $source 0]]} {
      dict lappend leaves [lindex $source 0] [list $net [pin_point $driver] $sinks]
    }
  }
  dict for {clock list} $leaves {
    puts "$::stage_label: [llength $list] ungated $clock leaves"
    if {[llength $list] == 0} {
      error "$::stage_label: no ungated leaf of $clock"
    }
  }
  return $leaves
}

# Find the flop or port upstream of a scan input, through buffers
proc scan_upstream {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {[is_flop $inst]} {
    return $inst
  }
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        return [scan_upstream [$iterm getNet]]
      }
    }
  }
  return NULL
}

# Find the clock port of a flop, through its clock gate
proc flop_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set source [clock_source $net]
  while {$source eq "gated"} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      set source [clock_source $net]
      break
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    set source [clock_source $net]
  }
  if {[llength $source] != 2 || [lindex $source 1] != 0} {
    return ""
  }
  return [lindex $source 0]
}

# Pair each chained flop with the flop upstream of it, by clock
proc chain_flops {} {
  global new_names
  set block [ord::get_db_block]
  set chain_flops {clk {} clk_reg {}}
  foreach inst [$block getInsts] {
    if {![is_flop $inst] || [dict exists $new_names [$inst getName]]} {
      continue
    }
    set scan_net [[$inst findITerm SI] getNet]
    set clock [flop_clock $inst]
    if {$scan_net eq "NULL" || ![dict exists $chain_flops $clock]} {
      continue
    }
    set upstream [scan_upstream $scan_net]
    if {$upstream eq "NULL" || [flop_clock $upstream] ne $clock} {
      continue
    }
    dict lappend chain_flops $clock [list $inst $upstream]
  }
  return $chain_flops
}

# Splice each group of new registers into a chain of its own clock
# Each unit's new registers of one clock go in as one run, ahead of the frozen flop nearest to
# them whose scan input comes from another flop of that clock. The run is ordered by nearest
# neighbour from the flop upstream.
proc splice_chains {groups chain_flops report} {
  set scan_report [open $report w]
  dict for {key names} $groups {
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
    foreach pair [dict get $chain_flops $clock] {
      lassign $pair inst upstream
      set length [expr {[distance [pin_point [$inst findITerm SI]] $centre] + [distance [pin_point [$upstream findITerm CLK]] $centre]}]
      if {$best eq "" || $length < $best_length} {
        set best $pair
        set best_length $length
      }
    }
    if {$best eq ""} {
      error "$::stage_label: no $clock chain to take the registers of $unit"
    }
    lassign $best after before
    set scan_in [$after findITerm SI]
    set link [$scan_in getNet]
    set enable [[$after findITerm SE] getNet]

    # Order the run
    set order {}
    set left $names
    set here [pin_point [$before findITerm CLK]]
    while {[llength $left]} {
      set nearest ""
      foreach name $left {
        set length [distance [pin_point [[find_inst $name] findITerm CLK]] $here]
        if {$nearest eq "" || $length < $nearest_length} {
          set nearest $name
          set nearest_length $length
        }
      }
      lappend order $nearest
      set left [lsearch -all -inline -not -exact $left $nearest]
      set here [pin_point [[find_inst $nearest] findITerm CLK]]
    }

    # Connect the run between the two frozen flops
    set previous $link
    foreach name $order {
      set inst [find_inst $name]
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $enable
      set previous [output_net $name QN]
    }
    $scan_in disconnect
    $scan_in connect $previous
    puts "$::stage_label: $clock chain takes [llength $order] registers of $unit after [$before getName], ahead of [$after getName]"
    puts $scan_report "$clock $unit after [$before getName] ahead of [$after getName]: [join $order { }]"
  }
  close $scan_report
}

# Find the nets that the patch touched
proc touched_nets {} {
  global start_nets
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $start_nets $name]
        || [dict get $start_nets $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
      lappend touched $net
    }
  }
  return $touched
}
# Hold every frozen cell and every net that the patch left alone
# Repair buffers then go only along the new routes.
proc hold_frozen {} {
  global start_cells held_nets held_cells hold_margin hold_cells
  set hold_margin 15
  set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set open_nets {}
  foreach net [touched_nets] {
    dict set open_nets [$net getName] 1
  }
  set held_nets {}
  foreach net [get_nets -hierarchical *] {
    if {![dict exists $open_nets [get_full_name $net]]} {
      lappend held_nets $net
    }
  }
  set held_cells {}
  foreach inst [get_cells -hierarchical *] {
    if {[dict exists $start_cells [get_full_name $inst]]} {
      lappend held_cells $inst
    }
  }
}

# Repair the new and touched nets alone
# Hold is repaired with the test controls free, which times the new scan hops too.
proc repair_open {estimate setup_options} {
  global start_cells held_nets held_cells hold_margin hold_cells test_controls dont_use_cells
  set block [ord::get_db_block]
  set_dont_touch $held_nets
  set_dont_touch $held_cells
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {$estimate} {
    estimate_parasitics -placement
  }
  unset_case_analysis [get_ports $test_controls]
  repair_design -slew_margin 10
  set_case_analysis 0 [get_ports $test_controls]
  repair_timing -setup {*}$setup_options
  unset_case_analysis [get_ports $test_controls]
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $dont_use_cells
  set_case_analysis 0 [get_ports $test_controls]
  unset_dont_touch $held_nets
  unset_dont_touch $held_cells
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Take the cells that repair added as new, and legalize them
proc legalize_added {} {
  global start_cells new_names
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
      dict set new_names [$inst getName] 1
    }
  }
  legalize_new
}

# Count the router's DRC markers
proc drc_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# Route the given nets again
proc route_nets {nets report} {
  global min_routing_layer max_routing_layer
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $report -verbose 1
  return [drc_count $report]
}

# Worst slack of one kind at one corner
proc worst_slack_at {delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
  return [sta::time_sta_ui [$path slack]]
}

# Fill, check, write and report the result
proc finish_stage {result} {
  global block prefix reports start_cells new_names filler_masters platform_dir test_controls
  set eco_nets [touched_nets]

  # Fill the rows and check the routing with the fill in place
  filler_placement $filler_masters
  check_placement
  global_connect
  drt::check_drc -output_file $reports/${prefix}_final_drc.rpt
  set violations [drc_count $reports/${prefix}_final_drc.rpt]
  puts "$::stage_label: $violations DRC violations with fill"

  # Count what moved
  set moved 0
  set removed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      incr moved
    }
  }
  dict for {name value} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }

  # Write the database, the DEF and the routed netlist
  write_db $::env(RESULTS_DIR)/$result.odb
  write_def $::env(RESULTS_DIR)/$result.def
  write_verilog -remove_cells $filler_masters $::env(RESULTS_DIR)/$result.v

  # Extract the wires and report them at both corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/$result.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$result.spef
  }
  report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $reports/${prefix}_setup.rpt
  report_checks -path_delay min -scenes slow -group_path_count 10 -sort_by_slack -digits 1 > $reports/${prefix}_hold_slow.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 1 > $reports/${prefix}_hold_fast.rpt
  unset_case_analysis [get_ports $test_controls]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${prefix}_limits.rpt
  set_case_analysis 0 [get_ports $test_controls]
  set setup [worst_slack_at max slow]
  set hold_slow [worst_slack_at min slow]
  set hold_fast [worst_slack_at min fast]
  set summary [open $reports/${prefix}_summary.txt w]
  puts $summary "cells_added [dict size $new_names]\ncells_moved $moved\ncells_removed $removed"
  puts $summary "nets_rerouted [llength $eco_nets]\ndrc_violations $violations"
  puts $summary "worst_slack_ps $setup\nworst_hold_slow_ps $hold_slow\nworst_hold_fast_ps $hold_fast"
  close $summary
  puts [format "$::stage_label: %d cells added, %d moved, %d removed, %d nets rerouted" [dict size $new_names] \
    $moved $removed [llength $eco_nets]]
  puts [format "$::stage_label: worst slack %.1f ps, worst hold %.1f ps at SS and %.1f ps at FF" $setup $hold_slow $hold_fast]
}

# Route the given nets with every neighbouring wire held
# The router moves the wires of nets next to the ones that it routes, fixed ones too. Each
# other net with a wire near the given nets' pins is made a special net for the run, with its
# wires copied as special wires, and gets its own wires back afterwards.
proc route_nets_held {nets report margin} {
  global min_routing_layer max_routing_layer
  set block [ord::get_db_block]
  set reach [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set open {}
  set region {}
  foreach net $nets {
    dict set open [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set corners [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      if {$region eq ""} {
        set region $corners
      } else {
        lassign $region x0 y0 x1 y1
        lassign $corners a0 b0 a1 b1
        set region [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
      }
    }
  }
  lassign $region x0 y0 x1 y1
  global_route -end_incremental

  # Copy the neighbours' wires as special wires
  set held {}
  set shapes 0
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[dict exists $open [$net getName]] || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] \
          [expr {[$shape yMin] - [$via_box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_detach $wire
    $net setSpecial
    lappend held [list $net $wire $swire]
  }
  puts "$::stage_label: [llength $held] neighbouring nets held with $shapes shapes while [llength $nets] nets are routed"

  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $report -verbose 1

  # Give the held nets their own wires back
  foreach entry $held {
    lassign $entry net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    odb::dbWire_attach $wire $net
  }
  return [drc_count $report]
}

# Add a blocked span to each row that a box overlaps
proc block_span {rows_name blocked_name a0 b0 a1 b1} {
  upvar $rows_name rows $blocked_name blocked
  foreach entry $rows {
    lassign $entry row rx0 ry0 rx1 ry1
    if {$b1 <= $ry0 || $b0 >= $ry1 || $a1 <= $rx0 || $a0 >= $rx1} {
      continue
    }
    dict lappend blocked [$row getName] [list $a0 $a1]
  }
}

# Place each given cell on the nearest free sites that no other net's wire crosses
# A held wire over a new cell's pins or obstructions could not move, so each cell goes where
# M1, V1 and M2 are clear of the wires of nets that stay, with one track to spare, and
# where no other cell stands. The open nets are routed again and do not count.
proc place_clear {insts open_nets reach} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr {round($reach * $units)}]
  set spare [expr {round(0.036 * $units)}]
  set moving {}
  foreach inst $insts {
    dict set moving [$inst getName] 1
  }

  # Bound the search
  set region {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if {$region eq ""} {
      set region [list $x $y $x $y]
    }
    lassign $region x0 y0 x1 y1
    set region [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  lassign $region x0 y0 x1 y1
  set x0 [expr {$x0 - $reach}]
  set y0 [expr {$y0 - $reach}]
  set x1 [expr {$x1 + $reach}]
  set y1 [expr {$y1 + $reach}]

  # Collect the rows in reach
  set rows {}
  set blocked {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $y0 || [$box yMin] > $y1 || [$box xMax] < $x0 || [$box xMin] > $x1} {
      continue
    }
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Block the cells that stay
  foreach inst [$block getInsts] {
    if {[dict exists $moving [$inst getName]] || [[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
      continue
    }
    block_span rows blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }

  # Block the wires of the nets that stay
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set low_layers {M1 V1 M2}
  foreach net [$block getNets] {
    if {[dict exists $open_nets [$net getName]] || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
      continue
    }
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set low [expr {[$via getBottomLayer] ne "NULL" && [[$via getBottomLayer] getName] in $low_layers}]
      } else {
        set low [expr {[[$shape getTechLayer] getName] in $low_layers}]
      }
      if {$low} {
        block_span rows blocked [expr {[$shape xMin] - $spare}] [expr {[$shape yMin] - $spare}] \
          [expr {[$shape xMax] + $spare}] [expr {[$shape yMax] + $spare}]
      }
    }
  }

  # Take the nearest free gap for each cell
  set placed 0
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] tx ty
    set best ""
    foreach entry $rows {
      lassign $entry row rx0 ry0 rx1 ry1
      set site [[$row getSite] getWidth]
      set spans [lsort -integer -index 0 [expr {[dict exists $blocked [$row getName]] ? [dict get $blocked [$row getName]] : {}}]]
      set free_from $rx0
      foreach span [concat $spans [list [list $rx1 $rx1]]] {
        lassign $span s0 s1
        set gap_start [expr {$rx0 + (($free_from - $rx0 + $site - 1) / $site) * $site}]
        set gap_end $s0
        if {$gap_end - $gap_start >= $width} {
          set x [expr {min(max($tx, $gap_start), $gap_end - $width)}]
          set x [expr {$rx0 + (($x - $rx0) / $site) * $site}]
          if {$x < $gap_start} {
            incr x $site
          }
          if {$x + $width <= $gap_end} {
            set cost [expr {abs($x - $tx) + abs($ry0 - $ty)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $row $x $ry0]
            }
          }
        }
        set free_from [expr {max($free_from, $s1)}]
      }
    }
    if {$best eq ""} {
      error "$::stage_label: no free gap for [$inst getName] within reach"
    }
    lassign $best cost row x y
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    block_span rows blocked $x $y [expr {$x + $width}] [expr {$y + [[$inst getMaster] getHeight]}]
    if {$cost > 0} {
      incr placed
    }
  }
  return $placed
}
