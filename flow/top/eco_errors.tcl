# Functional ECO: the ERRORS register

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
set prefix eco_errors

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
puts "eco errors: start with [dict size $start_cells] cells and [dict size $start_nets] signal and clock nets"

# Open the incremental global route before the netlist changes
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental

# Find objects of the routed top
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco errors: no instance $name in the routed top"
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
    error "eco errors: no port net $name"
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
    error "eco errors: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "eco errors: cannot create $name"
  }
  return $inst
}

# Add the new registers and their cones from the changed netlist
# Each register is built as the scan twin of its synthesized flop, as the scan swap does.
source $::env(ECO_CONES)
set new_cells {}
set register_clock {}
foreach entry $eco_registers {
  lassign $entry name master clock
  regexp {^(.*)(_ASAP7_75t_[A-Z]+)$} $master -> base flavor
  # Escape the bit index as the frozen registers have it, so that readers of the DEF and
  # the netlist take the name as one identifier and not as a bus bit
  set inst [new_cell $scan_twin($base)$flavor [string map {[ \\[ ] \\]} $name]]
  lappend new_cells $inst
  dict set register_clock $name $clock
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
legalize_new
puts "eco errors: [moved_count] frozen cells moved by legalizing the new cells"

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
set retapped 0
foreach inst $new_cells {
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
  puts "eco errors: [llength $list] ungated $clock leaves"
  if {[llength $list] == 0} {
    error "eco errors: no ungated leaf of $clock"
  }
}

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

# Splice the new registers into a chain of their own clock
# Each unit's new registers of one clock go in as one run, ahead of the frozen flop nearest to
# them whose scan input comes from another flop of that clock. The run is ordered by nearest
# neighbour from the flop upstream.
set groups {}
foreach entry $eco_registers {
  lassign $entry name master clock
  set unit [join [lrange [split $name .] 0 end-1] .]
  dict lappend groups "$clock $unit" $name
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
set scan_report [open $reports/eco_errors_scan.txt w]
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
    error "eco errors: no $clock chain to take the registers of $unit"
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
  puts "eco errors: $clock chain takes [llength $order] registers of $unit after [$before getName], ahead of [$after getName]"
  puts $scan_report "$clock $unit after [$before getName] ahead of [$after getName]: [join $order { }]"
}
close $scan_report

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

# Repair the new and touched nets alone
# Every frozen cell and every untouched net is held, so that repair buffers go only along the
# new routes. Hold is repaired with the test controls free, which times the new scan hops too.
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
set_dont_touch $held_nets
set_dont_touch $held_cells
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
estimate_parasitics -placement
unset_case_analysis [get_ports $test_controls]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports $test_controls]
repair_timing -setup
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

# Legalize what repair added
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
    dict set new_names [$inst getName] 1
  }
}
legalize_new
puts "eco errors: [moved_count] frozen cells moved after repair"
check_placement
puts "eco errors: [dict size $new_names] cells added in all"

# Route the touched nets again
proc drc_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
set eco_nets [touched_nets]
foreach net $eco_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $reports/eco_errors_drc.rpt -verbose 1
set violations [drc_count $reports/eco_errors_drc.rpt]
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
set_dont_touch $held_nets
set_dont_touch $held_cells
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
unset_case_analysis [get_ports $test_controls]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports $test_controls]
repair_timing -setup -setup_margin 45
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
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
    dict set new_names [$inst getName] 1
  }
}
legalize_new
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
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $reports/eco_errors_second_drc.rpt -verbose 1
set violations [drc_count $reports/eco_errors_second_drc.rpt]
puts "eco errors: $violations DRC violations after routing [llength $second_nets] nets of the second repair"
file delete $::env(RESULTS_DIR)/9_errors_first.spef
set eco_nets [touched_nets]

# Fill the rows and check the routing with the fill in place
filler_placement $filler_masters
check_placement
global_connect
drt::check_drc -output_file $reports/eco_errors_final_drc.rpt
set violations [drc_count $reports/eco_errors_final_drc.rpt]
puts "eco errors: $violations DRC violations with fill"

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
write_db $::env(RESULTS_DIR)/9_errors.odb
write_def $::env(RESULTS_DIR)/9_errors.def
write_verilog -remove_cells $filler_masters $::env(RESULTS_DIR)/9_errors.v

# Extract the wires and report them at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/9_errors.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/9_errors.spef
}
proc worst_slack_at {delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
  return [sta::time_sta_ui [$path slack]]
}
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/eco_errors_setup.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -sort_by_slack -digits 1 > $reports/eco_errors_hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 1 > $reports/eco_errors_hold_fast.rpt
set count_pins [get_pins -quiet {u_spine.u_result_merge.error_count*/QN}]
if {[llength $count_pins] != 16} {
  error "eco errors: [llength $count_pins] count register outputs found, not 16"
}
report_checks -path_delay max -scenes slow -through $count_pins -group_path_count 5 -digits 1 \
  > $reports/eco_errors_count_paths.rpt
unset_case_analysis [get_ports $test_controls]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_errors_limits.rpt
set_case_analysis 0 [get_ports $test_controls]
set setup [worst_slack_at max slow]
set hold_slow [worst_slack_at min slow]
set hold_fast [worst_slack_at min fast]
set summary [open $reports/eco_errors_summary.txt w]
puts $summary "cells_added [dict size $new_names]\ncells_moved $moved\ncells_removed $removed"
puts $summary "nets_rerouted [llength $eco_nets]\ndrc_violations $violations"
puts $summary "worst_slack_ps $setup\nworst_hold_slow_ps $hold_slow\nworst_hold_fast_ps $hold_fast"
close $summary
puts [format "eco errors: %d cells added, %d moved, %d removed, %d nets rerouted" [dict size $new_names] \
  $moved $removed [llength $eco_nets]]
puts [format "eco errors: worst slack %.1f ps, worst hold %.1f ps at SS and %.1f ps at FF" $setup $hold_slow $hold_fast]
