# Extra loads on spine nets of a routed top copy

# It overwrites 8_final.odb, .def, .v and .spef in LAYOUT_COPY, so that folder must belong to
# a copy of the build and never to the release top.
if {![info exists ::env(LAYOUT_COPY)]} {
  error "add_loads: set LAYOUT_COPY to the layout folder of a copied build, whose 8_final files are overwritten"
}
set layout [file normalize $::env(LAYOUT_COPY)]
if {![file exists $layout/8_final.odb]} {
  error "add_loads: $layout holds no 8_final.odb"
}
set root [file normalize [file join [file dirname [info script]] .. .. ..]]
set views [file normalize $layout/../../tsu_lane/layout/views]
foreach {name value} [list FLOW_ROOT $root/flow TOP_SDC $root/constraints/tsu.func.sdc \
                        LANE_SLOW_LIB $views/tsu_lane_slow.lib LANE_FAST_LIB $views/tsu_lane_fast.lib] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
puts "add_loads: layout $layout"

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl
set_thread_count 4

# Load the slow and fast corners
define_corners slow fast
foreach corner {slow fast} lane_lib [list $::env(LANE_SLOW_LIB) $::env(LANE_FAST_LIB)] {
  foreach lib [concat [liberty_files $corner] $lane_lib] {
    read_liberty -corner $corner $lib
  }
}
read_db $layout/8_final.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_layer_parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $layout/8_final.spef
}
set block [ord::get_db_block]
set reports $layout/reports

# Units to load and the inverters for each
# INVx13 has 7.2 fF on its input. Five of them add 36 fF of pins to a flop output and eight
# add 58 fF, past the 46.08 fF limit of the flop's QN pin by themselves. The middle grant unit
# lies in a fence, and it is on the list because new cells there must stay inside it.
set load_master INVx13_ASAP7_75t_L
set load_plan {
  u_spine.u_status_sync.        5
  u_spine.u_config_sync.        5
  u_spine.u_node_arb.           5
  u_spine.u_query_in.           8
  u_spine.u_result_merge.u_grant_middle. 8
}

# Find a flop output in a unit that drives two to four gates
# Nets at ports, lanes or scan inputs are passed over, and the first driver by name is taken.
proc flop_net_in {unit} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads 0
    set usable 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getType] ne "CORE"} {
        set usable 0
        break
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        set usable 0
        break
      } else {
        incr loads
      }
    }
    if {!$usable || $driver eq "" || $loads < 2 || $loads > 4} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] && [string match $unit* [$inst getName]]} {
      lappend found [list [$inst getName] $net]
    }
  }
  if {[llength $found] == 0} {
    error "add_loads: no flop net with two to four gate loads in $unit"
  }
  return [lindex [lsort -dictionary -index 0 $found] 0 1]
}

# Report the slew and load at a net's driver, each the worse of the two corners
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}
proc driver_pin {net} {
  set iterm [driver_iterm $net]
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
proc driver_figures {net} {
  set pin [driver_pin $net]
  set load [get_property [get_nets [$net getName]] capacitance]
  return [format "slew %.1f ps, load %.1f fF" [get_property $pin slew_max] $load]
}

# Record the placed cells before the edit
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] 1
  }
}

# Remove the fill and open an incremental route
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental

# Add the inverters beside each driver
# Their outputs stay open. A new cell joins the fence group of its driver, if it has one.
set master [[ord::get_db] findMaster $load_master]
set loaded_nets {}
foreach {unit count} $load_plan {
  set net [flop_net_in $unit]
  set name [$net getName]
  set driver_inst [[driver_iterm $net] getInst]
  set before [driver_figures $net]
  lassign [$driver_inst getLocation] x y
  set group [$driver_inst getGroup]
  for {set i 0} {$i < $count} {incr i} {
    set inst [odb::dbInst_create $block $master extra_load_${name}_$i]
    [$inst findITerm A] connect $net
    $inst setLocation [expr {$x + ($i + 1) * [$master getWidth]}] $y
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $inst
    }
  }
  lappend loaded_nets $net
  puts "add_loads: net $name from [get_full_name [driver_pin $net]] ($unit), $count x $load_master, before $before"
}

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Route the loaded nets again
proc drc_count {report} {
  if {![file exists $report]} {
    error "add_loads: the router wrote no report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
foreach net $loaded_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $reports/add_loads_drc.rpt -verbose 1
puts "add_loads: [drc_count $reports/add_loads_drc.rpt] DRC violations after routing [llength $loaded_nets] nets"

# Fill the rows and check the routing
filler_placement $filler_masters
check_placement
global_connect
drt::check_drc -output_file $reports/add_loads_final_drc.rpt
puts "add_loads: [drc_count $reports/add_loads_final_drc.rpt] DRC violations with fill"

# Write the loaded top over the copy
write_db $layout/8_final.odb
write_def $layout/8_final.def
write_verilog -remove_cells $filler_masters $layout/8_final.v

# Extract the wires and report the loaded nets
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout/8_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $layout/8_final.spef
}
foreach net $loaded_nets {
  puts "add_loads: net [$net getName] after, [driver_figures $net] on extracted wires"
}
unset_case_analysis [get_ports $test_controls]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
set_case_analysis 0 [get_ports $test_controls]

# Fail where a loaded net still meets the kit's 320 ps slew limit
set slew_limit_ps 320
set missed 0
foreach net $loaded_nets {
  if {[get_property [driver_pin $net] slew_max] <= $slew_limit_ps} {
    puts "add_loads: net [$net getName] meets the $slew_limit_ps ps slew limit, so it is no bad input"
    incr missed
  }
}
if {$missed > 0} {
  error "add_loads: $missed of [llength $loaded_nets] loaded nets meet the slew limit"
}
puts "add_loads: [llength $loaded_nets] nets over the $slew_limit_ps ps slew limit"
