# SRAM clock branch timing

# Mean of the early and late clock arrival at a pin, or nothing for an unclocked pin
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [expr {($early + $late) / 2}]
}

# Mean clock arrival of the flops that drive the SRAM inputs
proc driver_arrival {sram corner} {
  set inputs [get_pins -of_objects $sram -filter "direction == input"]
  set sum 0.0
  set count 0
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_port] || ![get_property $start is_register_clock]} {
      continue
    }
    set arrival [clock_arrival $start $corner]
    if {$arrival ne {}} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no flop drives [get_full_name $sram]"
  }
  return [expr {$sum / $count}]
}

# Clock pins of the SRAMs
proc sram_clock_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Distance of an SRAM clock pin from its leads
# The lead at the slow corner should lie in its window and the one at the fast corner above
# its least, each by the margin. Among the pins that do, the one nearest the middle of the
# window is taken.
proc branch_miss {pin drivers margin} {
  global sram_clock_lead sram_fast_lead
  lassign $sram_clock_lead low high
  set slow [expr {[dict get $drivers slow] - [clock_arrival $pin slow]}]
  set fast [expr {[dict get $drivers fast] - [clock_arrival $pin fast]}]
  set outside [expr {max(0.0, $low + $margin - $slow) + max(0.0, $slow - $high + $margin)
    + max(0.0, $sram_fast_lead + $margin - $fast)}]
  return [expr {10 * $outside + abs($slow - ($low + $high) / 2.0)}]
}

# Leads of an SRAM clock pin at both corners, as a line for the reports
proc branch_leads {pin drivers} {
  return [format "%s: lead %.1f ps at the slow corner and %.1f ps at the fast corner" \
    [get_full_name [get_cells -of_objects $pin]] [expr {[dict get $drivers slow] - [clock_arrival $pin slow]}] \
    [expr {[dict get $drivers fast] - [clock_arrival $pin fast]}]]
}

# Cells of an SRAM branch, from the port to the pin
proc branch_cells {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  set cells {}
  set net [get_nets -of_objects $pin]
  while 1 {
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {[llength $driver] == 0 || ![string match ${name}_* [get_full_name $driver]]} {
      return $cells
    }
    set cells [linsert $cells 0 $driver]
    set net [get_nets -of_objects [get_pins [get_full_name $driver]/A]]
  }
}

# Size each cell of an SRAM branch for the least miss, one cell at a time, in two passes
# Sizing keeps the wires, so the timer needs no new estimate between tries.
proc size_sram_branch {pin drivers margin} {
  global sram_delay_cells sram_last_buffers
  set sram [get_full_name [get_cells -of_objects $pin]]
  set miss [branch_miss $pin $drivers $margin]
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach cell [branch_cells $pin] {
      set choices [expr {[string match ${sram}_delay* [get_full_name $cell]] ? $sram_delay_cells : $sram_last_buffers}]
      set kept [get_property $cell ref_name]
      foreach choice $choices {
        replace_cell $cell $choice
        set trial [branch_miss $pin $drivers $margin]
        if {$trial < $miss} {
          set miss $trial
          set kept $choice
        }
      }
      replace_cell $cell $kept
    }
  }
  return $miss
}

# Delay an SRAM branch to its leads
# Delay cells go in front of the last buffer of the branch, which keeps a sharp edge at the SRAM.
# Those of an earlier trim are taken out first, so the branch can also move earlier. A new
# one stays only if, with the whole branch sized again, it brings the pin nearer its leads.
proc trim_sram_branch {pin estimate margin} {
  global sram_delay_cells sram_delay_limit
  set block [ord::get_db_block]
  set sram [get_cells -of_objects $pin]
  set name [get_full_name $sram]
  set drivers [dict create slow [driver_arrival $sram slow] fast [driver_arrival $sram fast]]
  set last [lindex [branch_cells $pin] end]
  set last_input [get_pins [get_full_name $last]/A]
  set location [lmap value [[$block findInst [get_full_name $last]] getLocation] {ord::dbu_to_microns $value}]

  # Take out the delay cells of an earlier trim
  set delays [lsearch -all -inline -glob [lmap cell [branch_cells $pin] {get_full_name $cell}] ${name}_delay*]
  if {[llength $delays] > 0} {
    remove_buffers [get_cells $delays]
  }
  {*}$estimate

  # Add delay cells while each one brings the pin nearer its leads
  set miss [size_sram_branch $pin $drivers $margin]
  set count 0
  while {$count < $sram_delay_limit} {
    set sizes [lmap cell [branch_cells $pin] {list [get_full_name $cell] [get_property $cell ref_name]}]
    set delay [insert_buffer -buffer_cell [lindex $sram_delay_cells 0] -load_pins $last_input \
      -location $location -buffer_name ${name}_delay -net_name ${name}_delay]
    {*}$estimate
    set trial [size_sram_branch $pin $drivers $margin]
    if {$trial >= $miss} {
      remove_buffers $delay
      foreach size $sizes {
        replace_cell [get_cells [lindex $size 0]] [lindex $size 1]
      }
      {*}$estimate
      break
    }
    set miss $trial
    incr count
  }
  return "[branch_leads $pin $drivers], with $count delay cells"
}

# Size the cells of each SRAM branch on a routed lane
# Sizing needs no new wires beyond those of the resized cells. Returns the cells that changed.
proc size_routed_sram_branches {margin report} {
  set changed {}
  foreach pin [sram_clock_pins] {
    set sram [get_cells -of_objects $pin]
    set drivers [dict create slow [driver_arrival $sram slow] fast [driver_arrival $sram fast]]
    set before [lmap cell [branch_cells $pin] {list [get_full_name $cell] [get_property $cell ref_name]}]
    size_sram_branch $pin $drivers $margin
    foreach entry $before {
      lassign $entry cell master
      if {[get_property [get_cells $cell] ref_name] ne $master} {
        lappend changed $cell
      }
    }
    set line [branch_leads $pin $drivers]
    puts "route: $line"
    puts $report $line
  }
  return $changed
}
