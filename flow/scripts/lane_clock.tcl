# Lane clock arrivals and cells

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

# Sort the clock pins into flops and SRAMs
# Clock gates drive clocks and are not sinks of the tree.
set block [ord::get_db_block]
set flops {}
set srams {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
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

# Write sink arrivals at both corners
set file [open $out/arrivals.tsv w]
puts $file "corner\tkind\tpin\tearly_ps\tlate_ps"
foreach corner {slow fast} {
  foreach kind {flop sram} pins [list $flops $srams] {
    foreach pin $pins {
      set arrival [clock_arrival $pin $corner]
      if {$arrival eq {}} {
        error "measure: [get_full_name $pin] has no clock arrival at the $corner corner"
      }
      puts $file "$corner\t$kind\t[get_full_name $pin]\t[join $arrival \t]"
    }
  }
}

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
