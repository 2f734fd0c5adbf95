# Lane clock arrivals and cells

# Test whether a net has a driver
proc net_driven {net} {
  if {[$net getSigType] in {POWER GROUND}} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return 1
    }
  }
  return 0
}

# Test whether a net has a load other than the given pin
proc net_loaded {net driver} {
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      return 1
    }
  }
  return 0
}

# Sort the spare cells of the block into unused, used and illegal
# The result maps each instance named spare_* to its state and a reason. A tie cell counts as
# unused while its net reaches only unused spares of its group.
proc spare_states {} {
  set block [ord::get_db_block]
  set states {}
  set ties {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    if {![regexp {^(spare_[gp][0-9]+)_} $name -> group]} {
      dict set states $name [list illegal "its name holds no group spare_gNN"]
      continue
    }
    if {$name in [list ${group}_tiehi ${group}_tielo]} {
      lappend ties $inst $group
      continue
    }
    set own [dict create ${group}_one ${group}_tiehi ${group}_zero ${group}_tielo]
    set floating {}
    set untied {}
    set other {}
    set real {}
    set driving {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL" || ![net_driven $net]} {
          lappend floating $pin
        } elseif {[dict exists $own [$net getName]]} {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL" || [[$driver getInst] getName] ne [dict get $own [$net getName]]} {
            lappend untied $pin
          }
        } elseif {[regexp {^spare_[gp][0-9]+_(one|zero)$} [$net getName]]} {
          lappend other $pin
        } else {
          lappend real $pin
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [net_loaded $net $iterm]} {
        lappend driving $pin
      }
    }
    if {[llength $floating] > 0} {
      dict set states $name [list illegal "[join $floating {, }] floating"]
    } elseif {[llength $untied] > 0} {
      dict set states $name [list illegal "[join $untied {, }] on a tie net that its group's tie cell does not drive"]
    } elseif {[llength $real] > 0 || [llength $driving] > 0} {
      dict set states $name [list used "[join [concat $real $driving] {, }] connected"]
    } elseif {[llength $other] > 0} {
      dict set states $name [list illegal "[join $other {, }] on another group's tie net"]
    } else {
      dict set states $name [list unused "tied off"]
    }
  }

  # Judge each tie cell by the spares on its net
  foreach {inst group} $ties {
    set name [$inst getName]
    set expected [expr {$name eq "${group}_tiehi" ? "${group}_one" : "${group}_zero"}]
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getName] ne $expected} {
      dict set states $name [list illegal "its output is not on $expected"]
      continue
    }
    set state unused
    if {[llength [[$output getNet] getBTerms]] > 0} {
      set state used
    }
    foreach iterm [[$output getNet] getITerms] {
      set load [[$iterm getInst] getName]
      if {$iterm ne $output && (![string match ${group}_* $load] || ![dict exists $states $load] ||
                                [lindex [dict get $states $load] 0] ne "unused")} {
        set state used
      }
    }
    dict set states $name [list $state [expr {$state eq "used" ? "it ties a cell in use" : "it ties unused spares only"}]]
  }
  return $states
}

# Test whether an instance is an unused spare
proc unused_spare {states name} {
  return [expr {[dict exists $states $name] && [lindex [dict get $states $name] 0] eq "unused"}]
}

# Report the spares and count the illegal ones
proc report_spares {states label} {
  set counts [dict create unused 0 used 0 illegal 0]
  dict for {name entry} $states {
    lassign $entry state reason
    dict incr counts $state
    if {$state eq "illegal"} {
      puts "$label: $name is no legal spare, $reason"
    }
  }
  puts "$label: [dict size $states] spare cells, [dict get $counts unused] unused and left out,\
    [dict get $counts used] in use, [dict get $counts illegal] illegal"
  return [dict get $counts illegal]
}

# Stop here when another script loads only the procedures
if {[info exists ::procedures_only] && $::procedures_only} {
  return
}

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/lane/settings.tcl
set_thread_count $layout_thread_count

# Load the design at both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(LANE_DB)
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_layer_parasitics
if {[info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) ne ""} {
  read_spef $::env(LANE_SPEF)
} else {
  estimate_parasitics -placement
}
set out $::env(MEASURE_DIR)
file mkdir $out

# Early and late clock arrival at a pin, or nothing for an unclocked pin
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

# Sort the spare cells
set block [ord::get_db_block]
set spares [spare_states]
if {[report_spares $spares measure] > 0} {
  error "measure: the block holds spare cells that are neither unused nor legally in use"
}

# Sort the clock pins into flops and SRAMs
# Clock gates drive clocks and are not sinks of the tree. Unused spare flops are left out.
set flops {}
set srams {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[unused_spare $spares [get_full_name $cell]]} {
    continue
  }
  if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
    lappend srams $pin
    continue
  }
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $output is_clock]} {
      set gate 1
    }
  }
  if {!$gate} {
    lappend flops $pin
  }
}
puts "measure: [llength $flops] flop and [llength $srams] SRAM clock pins"

# Find sink arrivals at both corners
set rows {}
set missing 0
foreach corner {slow fast} {
  foreach kind {flop sram} pins [list $flops $srams] {
    foreach pin $pins {
      set arrival [clock_arrival $pin $corner]
      if {$arrival eq {}} {
        set name [get_full_name [get_cells -of_objects $pin]]
        set what [expr {[dict exists $spares $name] ? "spare in use $name" : [get_full_name $pin]}]
        puts "measure: $what has no clock arrival at the $corner corner"
        incr missing
        continue
      }
      lappend rows "$corner\t$kind\t[get_full_name $pin]\t[join $arrival \t]"
    }
  }
}
if {$missing > 0} {
  error "measure: $missing clock pins without a clock arrival"
}

# Write sink arrivals
set file [open $out/arrivals.tsv w]
puts $file "corner\tkind\tpin\tearly_ps\tlate_ps"
puts $file [join $rows \n]

# Write the flops that drive the SRAM inputs
foreach pin $srams {
  set sram [get_cells -of_objects $pin]
  set inputs [get_pins -of_objects $sram -filter "direction == input"]
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {![get_property $start is_port] && [get_property $start is_register_clock]} {
      puts $file "driver\t[get_full_name $sram]\t[get_full_name $start]\t\t"
    }
  }
}
close $file
puts "measure: wrote $out/arrivals.tsv"

# Write all instances with master and area
# Unused spares have a class of their own, and spares in use are cells like any other.
set core [$block getCoreArea]
set file [open $out/cells.tsv w]
puts $file "instance\tmaster\tclass\tarea_um2"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set class macro
  } elseif {[$master getName] in $filler_masters} {
    set class fill
  } elseif {[$master getName] eq $tap_master} {
    set class tap
  } elseif {[unused_spare $spares [$inst getName]]} {
    set class spare
  } else {
    set class cell
  }
  puts $file "[$inst getName]\t[$master getName]\t$class\t$area"
}
close $file
set file [open $out/floorplan.tsv w]
puts $file "core_area_um2\t[expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]"
puts $file "target_utilization\t$target_utilization"
puts $file "utilization_growth\t$utilization_growth"
close $file
puts "measure: wrote $out/cells.tsv and $out/floorplan.tsv"
