# Functional ECO: a fresh status copy after a register reset

set prefix eco_status
set stage_label "eco status"
source $::env(FLOW_ROOT)/top/eco_steps.tcl

# Add the drop flag and its cone from the changed netlist
source $::env(ECO_CONES)
if {[llength $eco_registers] != 1} {
  error "eco status: [llength $eco_registers] new registers in the changed netlist, not the drop flag alone"
}
set new_cells [add_cones]

# Find the middle of the receiving registers
set x 0
set y 0
foreach register $eco_changed {
  lassign [[find_inst [string map {[ \\[ ] \\]} $register]] getLocation] px py
  incr x $px
  incr y $py
}
set centre [list [expr {$x / [llength $eco_changed]}] [expr {$y / [llength $eco_changed]}]]

# Share the gates that the routed top already has
# A copied gate whose inputs are the same nets, pin for pin, as those of a start cell of the
# same function is dropped, and its loads take that cell's output. Of several such cells the
# one nearest the receivers is taken, so that the net that gains a load stays local. Shared
# inputs then let the next gate of the cone match in turn.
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
set new_names_early {}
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
    puts "eco status: [$inst getName] shares [$other getName] ([[$other getMaster] getName])"
    set new_cells [lsearch -all -inline -not -exact $new_cells $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old_net
    incr shared_count
    set sharing 1
    break
  }
}
foreach inst $new_cells {
  dict set new_names_early [$inst getName] 1
}
puts "eco status: $shared_count copied gates share start cells"

# Take each input from the nearest copy of its signal
# A copy is a net behind buffers or behind two inverters. The frozen nets that reach the status
# copy run far, and a new load would send the whole net to the router again, so each new input
# moves to the copy whose driver is nearest the receivers.
proc signal_equals {net} {
  set found [list $net]
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] current parity
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|HB|INV)} $master]} {
        continue
      }
      set next_parity [expr {[string match INV* $master] ? 1 - $parity : $parity}]
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next [$output getNet]
          if {$next_parity == 0 && $next ni $found} {
            lappend found $next
          }
          if {[llength $pending] < 64} {
            lappend pending [list $next $next_parity]
          }
        }
      }
    }
  }
  return $found
}
set moved_inputs 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"
        || [dict exists $new_names_early [[[$net getFirstOutput] getInst] getName]]} {
      continue
    }
    set best ""
    foreach copy [signal_equals $net] {
      set driver [$copy getFirstOutput]
      if {$driver eq "NULL" || [dict exists $new_names_early [[$driver getInst] getName]]} {
        continue
      }
      set length [distance [[$driver getInst] getLocation] $centre]
      if {$best eq "" || $length < [lindex $best 1]} {
        set best [list $copy $length]
      }
    }
    if {[lindex $best 0] ne $net} {
      $iterm disconnect
      $iterm connect [lindex $best 0]
      incr moved_inputs
      puts "eco status: [$inst getName]/[[$iterm getMTerm] getName] takes [[lindex $best 0] getName] for [$net getName]"
    }
  }
}
puts "eco status: $moved_inputs new inputs take a nearer copy of their signal"
set flag_name [lindex $eco_registers 0 0]
set flag [find_inst [string map {[ \\[ ] \\]} $flag_name]]
set flag_out [output_net [$flag getName] QN]
puts "eco status: [llength $eco_registers] register and [llength $eco_gates] gates from the changed netlist"
puts "eco status: [llength $eco_changed] registers whose next state now reads the flag, [llength $eco_changed_other] whose support differs otherwise (left to the equivalence proof)"

# Follow a net back through buffers and inverters
# The result is the first other driver and the number of inverters on the way.
proc net_source {net} {
  set parity 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list NULL $parity]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list $inst $parity]
    }
    if {[string match INV* $master]} {
      set parity [expr {1 - $parity}]
    }
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      return [list $inst $parity]
    }
    set net $next
  }
}

# Find the load term of each receiving register
# Each receiver's data input is followed back through its cone to the AO21 that ORs the take
# (request seen, acknowledge not yet raised) with the register side's reset. Its A inputs come
# from the request synchronizer's output flop and from the acknowledge flop, and its B input
# is the reset.
set request_flop [find_inst {u_spine.u_status_sync.u_request_sync.q$_DFF_P_}]
set acknowledge_flop [find_inst {u_spine.u_status_sync.acknowledge$_DFF_P_}]
set take_cells {}
foreach register $eco_changed {
  set receiver [find_inst [string map {[ \\[ ] \\]} $register]]
  set pending [list [[$receiver findITerm D] getNet]]
  set seen {}
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    if {[string match AO21* [$master getName]]} {
      set sources {}
      foreach pin {A1 A2} {
        lassign [net_source [[$inst findITerm $pin] getNet]] source parity
        dict set sources $pin [list $source $parity]
      }
      set request_pin ""
      set acknowledge_pin ""
      dict for {pin value} $sources {
        lassign $value source parity
        if {$source eq $request_flop && $parity == 1} {
          set request_pin $pin
        }
        if {$source eq $acknowledge_flop && $parity == 0} {
          set acknowledge_pin $pin
        }
      }
      if {$request_pin ne "" && $acknowledge_pin ne ""} {
        lappend found [list $inst $request_pin $acknowledge_pin]
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco status: $register has [llength $found] take terms in its cone, not one"
  }
  lassign [lindex $found 0] inst request_pin acknowledge_pin
  dict lappend take_cells "[$inst getName] $request_pin $acknowledge_pin" $register
}
dict for {key registers} $take_cells {
  puts "eco status: take term $key loads [llength $registers] receiving registers"
}

# Gate each take term with the flag, ahead of the reset
# One A input of the AO21 takes the AND of its term and the inverted flag (the flag flop's QN),
# so a register reset still clears the receivers whatever the flag holds. The input whose
# driver is nearer the receivers is gated, and the gate stands beside that driver, so the
# long wire to a far AO21 stays one net and the flag's own net stays short.
set gate_index 0
set take_count 0
set gate_homes {}
dict for {key registers} $take_cells {
  lassign $key name request_pin acknowledge_pin
  set take [find_inst $name]
  set best ""
  foreach pin [list $request_pin $acknowledge_pin] {
    set driver [[[$take findITerm $pin] getNet] getFirstOutput]
    set length [distance [[$driver getInst] getLocation] $centre]
    if {$best eq "" || $length < [lindex $best 1]} {
      set best [list $pin $length [[$driver getInst] getLocation]]
    }
  }
  lassign $best pin length home
  set input [$take findITerm $pin]
  set term_net [$input getNet]
  set gate [new_cell AND2x2_ASAP7_75t_L ${prefix}_load_gate_$gate_index]
  [$gate findITerm A] connect $term_net
  [$gate findITerm B] connect $flag_out
  set gated [new_net ${prefix}_net_load_gate_$gate_index]
  $input disconnect
  $input connect $gated
  [$gate findITerm Y] connect $gated
  lappend new_cells $gate
  dict set gate_homes [$gate getName] $home
  incr take_count [llength $registers]
  puts "eco status: ${prefix}_load_gate_$gate_index gates $pin of $name beside the term's driver"
  incr gate_index
}
if {$take_count != [llength $eco_changed]} {
  error "eco status: the take terms load $take_count receivers, not [llength $eco_changed]"
}
global_connect

# Place the new cells beside the receivers
# The flag and its cone go to the middle of the receiving registers, and each gate beside the
# driver of the term that it gates.
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
foreach inst $new_cells {
  set location $centre
  if {[dict exists $gate_homes [$inst getName]]} {
    set location [dict get $gate_homes [$inst getName]]
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
legalize_new
puts "eco status: [moved_count] frozen cells moved by legalizing the new cells"
proc open_net_names {} {
  set names {}
  foreach net [touched_nets] {
    dict set names [$net getName] 1
  }
  return $names
}
set shifted [place_clear $new_cells [open_net_names] 20]
puts "eco status: $shifted new cells moved to sites clear of the wires that stay"
set global_fanout 16
set retapped [retap_global_inputs $new_cells]
puts "eco status: $retapped new inputs take a nearer copy of a global signal"

# Clock the flag from the nearest leaf that clocks receivers
set leaves [ungated_leaves]
set receiver_leaves {}
foreach register $eco_changed {
  set net [[[find_inst [string map {[ \\[ ] \\]} $register]] findITerm CLK] getNet]
  dict set receiver_leaves [$net getName] 1
}
set flag_point [pin_point [$flag findITerm CLK]]
set best ""
foreach leaf [dict get $leaves clk_reg] {
  lassign $leaf net driver_point
  if {![dict exists $receiver_leaves [$net getName]]} {
    continue
  }
  set length [distance $driver_point $flag_point]
  if {$best eq "" || $length < [lindex $best 1]} {
    set best [list $net $length]
  }
}
if {$best eq ""} {
  error "eco status: no ungated clk_reg leaf clocks the receivers"
}
set leaf_net [lindex $best 0]
[$flag findITerm CLK] connect $leaf_net
puts "eco status: the flag takes the clk_reg leaf [$leaf_net getName], whose driver is [expr {[lindex $best 1] / 1000.0}] um away"

# Splice the flag into a clk_reg chain
splice_chains [dict create "clk_reg u_spine.u_status_sync" [list $flag_name]] [chain_flops] $reports/eco_status_scan.txt

# Take the scan enable from the smallest copy nearby
# Any buffered copy of scan_en serves. The copy whose wires, with the flag's pin, span the
# least is routed again, which keeps the new route local and away from the clock trunk.
proc wire_box {net} {
  set box [[$net getWire] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set enable_pin [$flag findITerm SE]
set flag_box [$flag getBBox]
set best ""
foreach inst [$block getInsts] {
  if {![is_flop $inst] || $inst eq $flag} {
    continue
  }
  set box [$inst getBBox]
  if {abs([$box xMin] - [$flag_box xMin]) > 30000 || abs([$box yMin] - [$flag_box yMin]) > 30000} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  lassign [wire_box $net] x0 y0 x1 y1
  set growth [expr {max($x1, [$flag_box xMax]) - min($x0, [$flag_box xMin])
    + max($y1, [$flag_box yMax]) - min($y0, [$flag_box yMin])}]
  if {$best eq "" || $growth < [lindex $best 1]} {
    set best [list $net $growth]
  }
}
if {$best eq ""} {
  error "eco status: no scan enable net near the flag"
}
$enable_pin disconnect
$enable_pin connect [lindex $best 0]
puts "eco status: the flag takes the scan enable [[lindex $best 0] getName], which then spans [expr {[lindex $best 1] / 1000.0}] um"

# Repair the new and touched nets alone
hold_frozen
repair_open 1 {}
legalize_added
set added {}
foreach name [dict keys $new_names] {
  lappend added [find_inst $name]
}
set shifted [place_clear $added [open_net_names] 20]
puts "eco status: $shifted cells moved to sites clear of the wires that stay after repair"
puts "eco status: [moved_count] frozen cells moved after repair"
check_placement
puts "eco status: [dict size $new_names] cells added in all"

# Route the new and touched nets with their neighbours held
set eco_nets [touched_nets]
set stripped {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1
      && $net ni $eco_nets} {
    lappend stripped [$net getName]
  }
}
puts "eco status: [llength $stripped] nets of unchanged connections without wires: [join [lrange $stripped 0 9] { }]"
set violations [route_nets_held $eco_nets $reports/eco_status_drc.rpt 10]
puts "eco status: $violations DRC violations after routing [llength $eco_nets] nets"

# Fill, check, write and report
finish_stage 10_status
