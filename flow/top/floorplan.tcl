# Top floorplan

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl
set_thread_count $thread_count

# Read the netlist with the lane views
read_lefs [list $::env(LANE_LEF)]
read_libraries $timing_corner [list $::env(LANE_LIB)]
read_verilog $::env(TOP_NETLIST)
link_design $design_name
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
proc units {value} {
  return [expr {round($value * $::dbu)}]
}
proc lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set t [expr {$x % $y}]
    set x $y
    set y $t
  }
  return [expr {$a / $x * $b}]
}

# Measure the lane and its clock pin
set lane [[ord::get_db] findMaster $lane_master]
set lane_width [$lane getWidth]
set lane_height [$lane getHeight]
set clock_mterm [$lane findMTerm $lane_clock_pin]
set clock_pin_x [[$clock_mterm getBBox] xCenter]
puts [format "floorplan: lane %.3f x %.3f um, clock pin at x %.3f um" \
  [microns $lane_width] [microns $lane_height] [microns $clock_pin_x]]

# Find the lane instances
set rows {}
foreach {row spec} $lane_rows {
  set instances {}
  foreach name [dict get $spec instances] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $lane_master} {
      error "floorplan: no lane instance $name"
    }
    lappend instances $inst
  }
  dict set rows $row [dict create orientation [dict get $spec orientation] instances $instances]
}

# Step lanes on the site and on the vertical tracks of the lane layers
set site_width [units $site_width]
set row_height [units $row_height]
set step_x $site_width
foreach layer {M1 M3 M5} {
  set step_x [lcm $step_x [[$tech findLayer $layer] getPitch]]
}
set step_y [lcm $row_height [[$tech findLayer M4] getPitch]]
set lane_pitch [expr {(($lane_width + [units $channel_max]) / $step_x) * $step_x}]
set channel [expr {$lane_pitch - $lane_width}]

# Size the outline
# Lanes sit flush with the west, east and north edges. The offset of the top row sets the strip.
set die_width [expr {3 * $lane_pitch + $lane_width}]
set die_width [expr {(($die_width + $site_width - 1) / $site_width) * $site_width}]
set top_row_y [expr {round(($die_width / $outline_aspect - $lane_height) / double($step_y)) * $step_y}]
set die_height [expr {$top_row_y + $lane_height}]
set die_height [expr {(($die_height + $row_height - 1) / $row_height) * $row_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list 0 0 [microns $die_width] [microns $die_height]]
source $track_script

# Raise the mirrored row until its tracks align with the top tracks
# Mirroring maps a lane track at offset o to y0 + H - o. y0 + H must therefore equal 2o on each
# horizontal layer of the lane, and a whole number of rows.
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
set bottom_row_y 0
while {(($bottom_row_y + $lane_height) % $row_height) != 0 ||
       (($bottom_row_y + $lane_height - 2 * $m4_origin) % $m4_pitch) != 0} {
  incr bottom_row_y [expr {$row_height / 2}]
}
set strip_bottom [expr {$bottom_row_y + $lane_height}]
set strip_top $top_row_y
if {$strip_top - $strip_bottom < 10 * $row_height} {
  error "floorplan: no room for the spine strip"
}
puts [format "floorplan: die %.3f x %.3f um, channels %.3f um, strip %.3f um from y %.3f" \
  [microns $die_width] [microns $die_height] [microns $channel] \
  [microns [expr {$strip_top - $strip_bottom}]] [microns $strip_bottom]]

# Place the lanes
dict for {row spec} $rows {
  set y [expr {$row eq "top" ? $top_row_y : $bottom_row_y}]
  set column 0
  foreach inst [dict get $spec instances] {
    set x [expr {$column * $lane_pitch}]
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
      -orientation [dict get $spec orientation] -exact
    $inst setPlacementStatus FIRM
    incr column
  }
}

# Check each lane pin against the top tracks
# Both orientations keep the lane x axis. The x of a pin is the lane west edge plus its offset.
set off_track 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set grid [$block findTrackGrid $layer]
        set xs [$grid getGridX]
        set origin [lindex $xs 0]
        set pitch [expr {[lindex $xs 1] - $origin}]
        set x [expr {[[$inst getBBox] xMin] + ([$box xMin] + [$box xMax]) / 2}]
        if {(($x - $origin) % $pitch) != 0} {
          incr off_track
        }
      }
    }
  }
}
if {$off_track > 0} {
  error "floorplan: $off_track lane pin shapes are off the top's tracks"
}
puts "floorplan: every lane pin is on a track"

# Work out the clock tree points
proc snap_to_track {layer value axis} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $lines 0]
  set pitch [expr {[lindex $lines 1] - $origin}]
  return [expr {$origin + round(($value - $origin) / double($pitch)) * $pitch}]
}
set tap_xs {}
foreach column {0 1 2 3} {
  lappend tap_xs [snap_to_track M7 [expr {$column * $lane_pitch + $clock_pin_x}] x]
}
set root_x [snap_to_track M7 [expr {([lindex $tap_xs 1] + [lindex $tap_xs 2]) / 2}] x]
set strip_centre [snap_to_track M6 [expr {($strip_bottom + $strip_top) / 2}] y]
set branch_xs [list [expr {([lindex $tap_xs 0] + [lindex $tap_xs 1]) / 2}] \
  [expr {([lindex $tap_xs 2] + [lindex $tap_xs 3]) / 2}]]
puts [format "floorplan: clock root at %.3f %.3f um, column taps at %s um" \
  [microns $root_x] [microns $strip_centre] \
  [join [lmap x $tap_xs {format %.3f [microns $x]}] " "]]

# Pin the clock above the trunk
# The pin goes in before the corridor, which would otherwise push it off its track.
place_pin -pin_name $clock_port -layer $clock_pin_layer \
  -location [list [microns $root_x] [microns $die_height]] -force_to_die_boundary

# Reserve the clock corridors
set half [expr {[units $corridor_width] / 2}]
set corridors [list \
  M7 [list [expr {$root_x - $half}] $strip_centre [expr {$root_x + $half}] $die_height] \
  M6 [list [expr {[lindex $tap_xs 0] - $half}] [expr {$strip_centre - $half}] \
           [expr {[lindex $tap_xs 3] + $half}] [expr {$strip_centre + $half}]]]
foreach x $tap_xs {
  lappend corridors M7 [list [expr {$x - $half}] $strip_bottom [expr {$x + $half}] $strip_top]
}
foreach {layer box} $corridors {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
}

# Keep the clock buffer sites free
# The blockages are soft because the taps already sit in some of them.
lassign $tap_keepout keepout_width keepout_height
foreach x [concat $root_x $branch_xs $tap_xs] {
  create_blockage -region [list \
    [expr {[microns $x] - $keepout_width / 2}] [expr {[microns $strip_centre] - $keepout_height / 2}] \
    [expr {[microns $x] + $keepout_width / 2}] [expr {[microns $strip_centre] + $keepout_height / 2}]] \
    -soft
}

# Cut rows around the lanes and place taps
# A half channel of halo closes the channels to cells.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x [expr {[microns $channel] / 2 + [microns $site_width]}] \
  -halo_width_y $lane_row_halo -row_min_height [microns [expr {8 * $row_height}]]

# Constrain the other pins to their edges
set channel_west [expr {$lane_pitch + $lane_width}]
set channel_east [expr {2 * $lane_pitch}]
array set edge_ranges [list \
  west [format "left:%.3f-%.3f" [microns $strip_bottom] [microns $strip_top]] \
  east [format "right:%.3f-%.3f" [microns $strip_bottom] [microns $strip_top]] \
  north [format "top:%.3f-%.3f" [microns $channel_west] [microns $channel_east]]]
set grouped 1
foreach {edge spec} $pin_groups {
  set ports {}
  foreach pattern [dict get $spec ports] {
    foreach port [get_ports $pattern] {
      lappend ports [get_full_name $port]
    }
  }
  incr grouped [llength $ports]
  set_io_pin_constraint -pin_names $ports -region $edge_ranges($edge)
  puts "floorplan: [llength $ports] ports on the $edge edge"
}
if {$grouped != [llength [$block getBTerms]]} {
  error "floorplan: pin groups cover $grouped of [llength [$block getBTerms]] ports"
}
set hor_layers {}
set ver_layers {}
foreach {edge spec} $pin_groups {
  foreach layer [dict get $spec layers] {
    if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
      lappend hor_layers $layer
    } else {
      lappend ver_layers $layer
    }
  }
}
place_pins -hor_layers [lsort -unique $hor_layers] -ver_layers [lsort -unique $ver_layers] \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
