# Top clock H-tree

# Tree cells and wires
# The trunk and the three levels of the H run on M6 and M7 in the corridors that the floorplan
# kept free. An arm longer than htree_arm_limit gets a repeater at its middle.
set htree_root_cell BUFx24_ASAP7_75t_L
set htree_repeater_cell BUFx16f_ASAP7_75t_L
set htree_branch_cell BUFx16f_ASAP7_75t_L
set htree_column_cell BUFx16f_ASAP7_75t_L
set htree_spine_cell BUFx12f_ASAP7_75t_L
set htree_arm_limit 100.0
set htree_layers M6-M7
set htree_symmetry_limit 0.5

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc microns_of {value} {
  return [expr {double($value) / $::dbu}]
}
proc units_of {value} {
  return [expr {round($value * $::dbu)}]
}

# Snap a coordinate to the nearest track of a layer
proc snap_to_track {layer value axis} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $lines 0]
  set pitch [expr {[lindex $lines 1] - $origin}]
  return [expr {$origin + round(($value - $origin) / double($pitch)) * $pitch}]
}

# Find the clock port and its net
set clock_bterm [$block findBTerm $clock_port]
set clock_net [$clock_bterm getNet]
set port_box [[lindex [$clock_bterm getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

# Find the lane clock pins on the clock net
# Lanes are the blocks on the net. Their pins share x in a column, and the two rows face each
# other across the spine strip, and a pin on the south edge of its lane marks the top row.
set lane_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] isBlock]} {
    lappend lane_pins $iterm
  }
}
set columns {}
set die [$block getDieArea]
set strip_bottom [$die yMin]
set strip_top [$die yMax]
foreach iterm $lane_pins {
  set pin_box [$iterm getBBox]
  set lane_box [[$iterm getInst] getBBox]
  dict lappend columns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $iterm
  if {[$pin_box yMin] == [$lane_box yMin]} {
    set strip_top [expr {min($strip_top, [$lane_box yMin])}]
  } else {
    set strip_bottom [expr {max($strip_bottom, [$lane_box yMax])}]
  }
}
set column_pin_xs [lsort -integer [dict keys $columns]]
if {[llength $lane_pins] != 8 || [llength $column_pin_xs] != 4} {
  error "htree: expected 8 lane clock pins in 4 columns, found [llength $lane_pins] in [llength $column_pin_xs]"
}

# Work out the tree points
# Columns sit on the M7 track over their lane pins, and the H runs on the M6 track at the middle
# of the strip. The root lies halfway between the two middle columns, under the clock pin.
set tap_xs [lmap x $column_pin_xs {snap_to_track M7 $x x}]
set centre_y [snap_to_track M6 [expr {($strip_bottom + $strip_top) / 2}] y]
set root_x [snap_to_track M7 [expr {([lindex $tap_xs 1] + [lindex $tap_xs 2]) / 2}] x]
set branch_xs [list [expr {([lindex $tap_xs 0] + [lindex $tap_xs 1]) / 2}] \
  [expr {([lindex $tap_xs 2] + [lindex $tap_xs 3]) / 2}]]
if {abs($port_x - $root_x) > [units_of $htree_symmetry_limit]} {
  error [format "htree: clock pin at x %.3f um, root at %.3f um" \
    [microns_of $port_x] [microns_of $root_x]]
}
puts [format "htree: root at %.3f %.3f um, branches at x %s um, columns at x %s um" \
  [microns_of $root_x] [microns_of $centre_y] \
  [join [lmap x $branch_xs {format %.3f [microns_of $x]}] " "] \
  [join [lmap x $tap_xs {format %.3f [microns_of $x]}] " "]]

# Check that the arms of each level match
set arms [list \
  level1 [list [expr {$root_x - [lindex $branch_xs 0]}] [expr {[lindex $branch_xs 1] - $root_x}]] \
  level2 [list [expr {[lindex $branch_xs 0] - [lindex $tap_xs 0]}] \
    [expr {[lindex $tap_xs 1] - [lindex $branch_xs 0]}] \
    [expr {[lindex $branch_xs 1] - [lindex $tap_xs 2]}] \
    [expr {[lindex $tap_xs 3] - [lindex $branch_xs 1]}]]]
foreach {level lengths} $arms {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > [units_of $htree_symmetry_limit]} {
    error [format "htree: %s arms differ by %.3f um" $level [microns_of $spread]]
  }
  puts [format "htree: %s arms %s um" $level [join [lmap length $lengths {format %.3f [microns_of $length]}] " "]]
}

# Find the rows on either side of the strip centre
set row_above {}
set row_below {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > $root_x || [$box xMax] < $root_x} {
    continue
  }
  if {[$box yMin] == $centre_y || ([$box yMin] < $centre_y && [$box yMax] > $centre_y)} {
    set row_above $row
  }
  if {[$box yMax] == $centre_y || ([$box yMin] < $centre_y && [$box yMax] > $centre_y)} {
    set row_below $row
  }
}
if {$row_above eq {} || $row_below eq {}} {
  error "htree: no rows at the strip centre"
}

# Find the row for the level-1 repeaters
# A repeater falls at the middle of its arm, which is the x of column 1 or 2. It takes the next
# row up, so that the column buffer and spine tap of those columns sit at their column as they
# do in columns 0 and 3. Sharing the centre row pushed them 1.2 um apart, and the spine taps of
# columns 1 and 2 arrived 4.5 ps after those of columns 0 and 3.
set row_repeater {}
set repeater_y [[$row_above getBBox] yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == $repeater_y && [$box xMin] <= [lindex $branch_xs 0] &&
      [$box xMax] >= [lindex $branch_xs 1]} {
    set row_repeater $row
  }
}
if {$row_repeater eq {}} {
  error "htree: no row for the repeaters above the strip centre"
}

# Collect the fixed cells near the tree points
# Taps and end caps occupy the rows, and a buffer moves along its row to the nearest free
# sites. The tree cells are fixed, and the legalizer moves the placed logic aside.
set reach [units_of 10.0]
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $centre_y - $reach || [$box yMin] > $centre_y + $reach} {
    continue
  }
  lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Place a tree buffer centred at x in a row, clear of fixed cells, and drive a new net from it
proc add_tree_buffer {name master_name x row input_net} {
  global block fixed_boxes tree_instances
  set master [[ord::get_db] findMaster $master_name]
  set site [[$row getSite] getWidth]
  set row_box [$row getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set start [expr {[$row_box xMin] + round(($x - $width / 2.0 - [$row_box xMin]) / double($site)) * $site}]
  set clear 0
  for {set try 0} {$try <= 120 && !$clear} {incr try} {
    set step [expr {$try % 2 ? ($try + 1) / 2 : -$try / 2}]
    set x1 [expr {$start + $step * $site}]
    set x2 [expr {$x1 + $width}]
    set clear 1
    foreach box $fixed_boxes {
      lassign $box bx1 by1 bx2 by2
      if {$x1 < $bx2 && $x2 > $bx1 && [$row_box yMin] < $by2 && [$row_box yMin] + $height > $by1} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} {
    error "htree: no free sites for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x1 [$row_box yMin]
  $inst setPlacementStatus FIRM
  lappend fixed_boxes [list $x1 [$row_box yMin] $x2 [expr {[$row_box yMin] + $height}]]
  lappend tree_instances $inst
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  return $output_net
}

# Build the trunk and the H
set tree_instances {}
set level_nets [dict create trunk [list $clock_net]]
set root_net [add_tree_buffer clock_root $htree_root_cell $root_x $row_above $clock_net]
dict set level_nets level1 [list $root_net]
set branch_nets {}
set repeater_nets {}
foreach side {west east} x $branch_xs {
  set input $root_net
  if {abs($x - $root_x) > [units_of $htree_arm_limit]} {
    set input [add_tree_buffer clock_repeater_$side $htree_repeater_cell \
      [expr {($x + $root_x) / 2}] $row_repeater $root_net]
    lappend repeater_nets $input
  }
  lappend branch_nets [add_tree_buffer clock_branch_$side $htree_branch_cell $x $row_above $input]
}
if {[llength $repeater_nets] > 0} {
  dict set level_nets repeaters $repeater_nets
}
dict set level_nets level2 $branch_nets

# Build the columns
# Each column buffer drives the two lane pins of its column and a spine tap buffer beside it.
# The delay of the tap buffer stands in for the wire out to the lane pins. The spine tap is
# the buffer output, where the spine trees start as a lane tree starts at its pin.
set column_nets {}
set spine_tap_nets {}
set spine_tap_pins {}
foreach column {0 1 2 3} x $tap_xs {
  set branch_net [lindex $branch_nets [expr {$column / 2}]]
  set column_net [add_tree_buffer clock_column$column $htree_column_cell $x $row_above $branch_net]
  lappend column_nets $column_net
  foreach iterm [dict get $columns [lindex $column_pin_xs $column]] {
    $iterm disconnect
    $iterm connect $column_net
  }
  set spine_net [add_tree_buffer clock_spine_tap$column $htree_spine_cell $x $row_below $column_net]
  lappend spine_tap_nets $spine_net
  lappend spine_tap_pins [[lindex $tree_instances end] findITerm A]
}
dict set level_nets level3 $column_nets

# Find the column of an x coordinate
# The boundaries lie halfway between the columns.
proc column_of {x} {
  global tap_xs
  set column 0
  while {$column < 3 && $x > ([lindex $tap_xs $column] + [lindex $tap_xs [expr {$column + 1}]]) / 2} {
    incr column
  }
  return $column
}

# Move the spine clock pins to the tap of their column
set moved [dict create 0 0 1 0 2 0 3 0]
set root_input [[lindex $tree_instances 0] findITerm A]
foreach iterm [$clock_net getITerms] {
  if {$iterm eq $root_input || ![$iterm isInputSignal]} {
    continue
  }
  set box [[$iterm getInst] getBBox]
  set column [column_of [expr {([$box xMin] + [$box xMax]) / 2}]]
  $iterm disconnect
  $iterm connect [lindex $spine_tap_nets $column]
  dict incr moved $column
}
puts "htree: spine clock pins by column [join [dict values $moved] { }]"
global_connect

# Open the corridors to the tree
# The floorplan blocked M6 and M7 along the tree paths to keep the grid via stacks and
# other wires away. Each M7 corridor carries one tree net and is opened whole. The M6 corridor
# carries up to four nets side by side and is opened only on slots of three tracks. A tree net
# takes the middle track of a slot and its spacing shuts the slot to other nets, which then run
# beside the H only in slots that the tree leaves free. With the whole corridor open, signal and
# spine clock nets ran beside the western arms at the least spacing, and the western level-2
# net carried 4.5 fF more than the eastern one.
set htree_slots {-2 -1 0 1 2}
set htree_slot_step 5
set htree_slot_half 0.12
set m6_grid [$block findTrackGrid [$tech findLayer M6]]
set m6_pitch [expr {[lindex [$m6_grid getGridY] 1] - [lindex [$m6_grid getGridY] 0]}]
set slot_ys [lmap slot $htree_slots {expr {$centre_y + $slot * $htree_slot_step * $m6_pitch}}]
set segments [list \
  M7 [list $root_x $centre_y $root_x $port_y] \
  M6 [list [lindex $tap_xs 0] $centre_y [lindex $tap_xs 3] $centre_y]]
foreach x $tap_xs {
  lappend segments M7 [list $x $strip_bottom $x $strip_top]
}
set opened 0
set m6_corridors {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  foreach {segment_layer segment} $segments {
    lassign $segment x1 y1 x2 y2
    if {$layer eq $segment_layer && [$box xMin] <= max($x1, $x2) && [$box xMax] >= min($x1, $x2) &&
        [$box yMin] <= max($y1, $y2) && [$box yMax] >= min($y1, $y2)} {
      if {$layer eq "M6"} {
        lappend m6_corridors [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbObstruction_destroy $obstruction
      incr opened
      break
    }
  }
}

# Block the M6 corridor again between the slots
set strips 0
foreach corridor $m6_corridors {
  lassign $corridor x1 y1 x2 y2
  set low $y1
  foreach y $slot_ys {
    set high [expr {$y - [units_of $htree_slot_half]}]
    if {$high > $low} {
      odb::dbObstruction_create $block [$tech findLayer M6] $x1 $low $x2 $high
      incr strips
    }
    set low [expr {$y + [units_of $htree_slot_half]}]
  }
  if {$low < $y2} {
    odb::dbObstruction_create $block [$tech findLayer M6] $x1 $low $x2 $y2
    incr strips
  }
}
puts "htree: $opened corridor blockages opened, M6 slots at y\
  [join [lmap y $slot_ys {format %.3f [microns_of $y]}] " "] um, $strips strips kept"

# Give the tree nets their rule and layers
# The rule doubles width and spacing on M6 and M7, which sets the tree delay for the estimates
# ahead of routing. The route stage turns it into the least width with triple spacing, which
# fits the middle track of a slot and no other. The arms of a level are equal by their points,
# and each runs straight along its corridor.
create_ndr -name clock_htree -width {M6:M7 *2} -spacing {M6:M7 *2}
set tree_nets {}
dict for {level nets} $level_nets {
  foreach net $nets {
    assign_ndr -ndr clock_htree -net [$net getName]
    lappend tree_nets [$net getName]
  }
}
keep_net_layers $htree_layers [get_nets $tree_nets]

# Keep the tree as built
# The spine tap nets stay free, because the spine trees are built on them.
set_dont_touch [get_cells [lmap inst $tree_instances {$inst getName}]]
set_dont_touch [get_nets $tree_nets]
puts "htree: [llength $tree_instances] buffers, [llength $tree_nets] nets, taps on\
  [join [lmap net $spine_tap_nets {$net getName}] { }]"
