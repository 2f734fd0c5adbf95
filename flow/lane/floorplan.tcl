# Lane floorplan

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/lane/settings.tcl
set_thread_count $thread_count

# Read the synthesized netlist
read_lefs
read_libraries $timing_corner
read_verilog $::env(LANE_NETLIST)
link_design $design_name
read_sdc $::env(LANE_SDC)

set block [ord::get_db_block]
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Find the macros by name
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}
set columns {}
foreach {side patterns} $macro_columns {
  dict set columns $side [lmap pattern $patterns {find_macro $pattern}]
}
set north_pair [lmap pattern $north_macros {find_macro $pattern}]

# Stack each column from the south edge
# Each macro starts on a 2.16 um step, so that its pins sit on M4 tracks.
set stack_height 0.0
dict for {side stack} $columns {
  set y 0.0
  set offsets {}
  foreach inst $stack {
    lappend offsets $y
    set y [snap_up [expr {$y + [microns [[$inst getMaster] getHeight]]}] $macro_step_y]
  }
  dict set column_offsets $side $offsets
  set top [expr {[lindex $offsets end] + [microns [[[lindex $stack end] getMaster] getHeight]]}]
  set stack_height [expr {max($stack_height, $top)}]
}

# Size the outline
# The aspect sets the height, and the width then gives the target utilization.
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set die_height [expr {round((sqrt($core_area / $lane_aspect) + 2 * $die_margin_y) / $die_step_y) * $die_step_y}]
set core_height [expr {$die_height - 2 * $die_margin_y}]
set core_width [expr {$core_area / $core_height}]
set die_width [expr {round(($core_width + 2 * $die_margin_x) / $die_step_x) * $die_step_x}]
set core_width [expr {$die_width - 2 * $die_margin_x}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
if {$stack_height + $macro_halo > $core_height} {
  error "floorplan: the macro columns, [format %.2f $stack_height] um, do not fit the core"
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_x $die_margin_y \
    [expr {$die_width - $die_margin_x}] [expr {$die_height - $die_margin_y}]]
source $track_script

# Place the columns
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
dict for {side stack} $columns {
  set orientation [dict get $column_orientation $side]
  foreach inst $stack offset [dict get $column_offsets $side] {
    set width [microns [[$inst getMaster] getWidth]]
    if {$side eq "west"} {
      set x $core_left
    } else {
      set x [expr {$core_left + floor(($core_right - $width - $core_left) / $site_width) * $site_width}]
    }
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_bottom + $offset}]] \
      -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}

# Place the level SRAMs against the north edge, either side of the middle
set middle [expr {($core_left + $core_right) / 2}]
foreach inst $north_pair orientation $north_orientation side {west east} {
  set master [$inst getMaster]
  set offset [expr {floor(($core_height - [microns [$master getHeight]]) / $macro_step_y) * $macro_step_y}]
  if {$side eq "west"} {
    set x [expr {$middle - $north_channel / 2 - [microns [$master getWidth]]}]
  } else {
    set x [expr {$middle + $north_channel / 2}]
  }
  set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$core_bottom + $offset}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Keep a cell channel between the level SRAMs and the columns
set north_left [microns [[[lindex $north_pair 0] getBBox] xMin]]
set west_column_right [microns [[[lindex [dict get $columns west] end] getBBox] xMax]]
if {$north_left - $west_column_right < 4 * $macro_halo} {
  error "floorplan: the level SRAMs leave no channel beside the columns"
}

# Cut rows around the macros and place taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Mark the clock pin
[$block findBTerm clk] setSigType CLOCK

# Order the pins west to east
array set bus_bits {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    lappend bus_bits($base) [list $bit $bterm]
  } else {
    set bus_bits($name) [list [list 0 $bterm]]
  }
}
set ordered {}
foreach spec $pin_order {
  set low 0
  set high 1000000
  regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $spec -> spec low high
  if {![info exists bus_bits($spec)]} {
    error "floorplan: no port $spec"
  }
  foreach entry [lsort -integer -index 0 $bus_bits($spec)] {
    lassign $entry bit bterm
    if {$bit >= $low && $bit <= $high} {
      lappend ordered $bterm
    }
  }
}
if {[llength $ordered] != [llength [$block getBTerms]]} {
  error "floorplan: pin order covers [llength $ordered] of [llength [$block getBTerms]] ports"
}

# Spread the pins between the node buffers, alternating layers
set west_edge 0.0
set east_edge $die_width
foreach inst [dict get $columns west] {
  set west_edge [expr {max($west_edge, [microns [[$inst getBBox] xMax]] + $macro_halo)}]
}
foreach inst [dict get $columns east] {
  set east_edge [expr {min($east_edge, [microns [[$inst getBBox] xMin]] - $macro_halo)}]
}
set pitch [expr {($east_edge - $west_edge) / [llength $ordered]}]
puts [format "floorplan: %d pins from x %.2f to %.2f um, %.3f um apart" \
  [llength $ordered] $west_edge $east_edge $pitch]
set tech [ord::get_db_tech]
foreach layer $pin_layers {
  set xs [[$block findTrackGrid [$tech findLayer $layer]] getGridX]
  set track_origin($layer) [microns [lindex $xs 0]]
  set track_step($layer) [microns [expr {[lindex $xs 1] - [lindex $xs 0]}]]
}
set index 0
suppress_message PPL 70
foreach bterm $ordered {
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  set x [expr {$west_edge + ($index + 0.5) * $pitch}]
  set x [expr {$track_origin($layer) + round(($x - $track_origin($layer)) / $track_step($layer)) * $track_step($layer)}]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x 0] -force_to_die_boundary
  incr index
}

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
