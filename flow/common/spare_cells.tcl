# Spare cell groups

# The stage sets stage_label, spare_group_cells, spare_group_count and spare_reach before it
# sources this file, with the routed database loaded.

# Count the cells that stay
proc start_record {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  return $cells
}

# Find the buffer type that drives most clock leaves
# A leaf net drives the clock pins of flops, and the type is taken from the routed tree.
proc leaf_buffer_master {} {
  set counts {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^BUF} [$master getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]
          && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        dict incr counts [$master getName]
        break
      }
    }
  }
  set best ""
  dict for {name count} $counts {
    puts "$::stage_label: $count clock leaves driven by $name"
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $name
    }
  }
  if {$best eq ""} {
    error "$::stage_label: no clock leaf found"
  }
  return $best
}

# Collect the rows as boxes
proc row_boxes {} {
  set boxes {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend boxes [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Test whether a point lies in a row, clear of the macros and their halo
proc in_rows {x y rows macro_boxes} {
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  foreach entry $rows {
    lassign $entry row x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Move a point that falls on a keep-out to the nearest row point just outside it
proc snap_to_rows {x y rows macro_boxes units} {
  if {[in_rows $x $y $rows $macro_boxes]} {
    return [list $x $y]
  }
  set step [expr {round($units)}]
  set best ""
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      continue
    }
    foreach candidate [list [list [expr {$x0 - $step}] $y] [list [expr {$x1 + $step}] $y] \
        [list $x [expr {$y0 - $step}]] [list $x [expr {$y1 + $step}]]] {
      lassign $candidate cx cy
      if {![in_rows $cx $cy $rows $macro_boxes]} {
        continue
      }
      set length [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $candidate]
      }
    }
  }
  return [expr {$best eq "" ? "" : [lindex $best 1]}]
}

# Boxes of the hard macros, grown by their halo
proc macro_keepouts {halo} {
  set block [ord::get_db_block]
  set grow [expr {round($halo * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
  }
  return $boxes
}

# Spread the group centres over the rows
# The pitch falls from start_pitch in steps of 0.5 um until the grid points that lie in rows,
# clear of the keep-outs, are at least the number of groups asked for. The grid is centred on
# the bounding box of the rows, and the row pitch of the grid is pitch times aspect. With snap
# set, a point on a keep-out moves to its edge, and otherwise it is dropped.
proc group_centres {count start_pitch aspect macro_boxes snap} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set rows [row_boxes]
  set x0 ""
  foreach entry $rows {
    lassign $entry row a0 b0 a1 b1
    if {$x0 eq ""} {
      lassign [list $a0 $b0 $a1 $b1] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, $a0)}]
    set y0 [expr {min($y0, $b0)}]
    set x1 [expr {max($x1, $a1)}]
    set y1 [expr {max($y1, $b1)}]
  }
  set pitch $start_pitch
  while {$pitch > 2.0} {
    set step_x [expr {round($pitch * $units)}]
    set step_y [expr {round($pitch * $aspect * $units)}]
    set columns [expr {int(($x1 - $x0) / $step_x)}]
    set lines [expr {int(($y1 - $y0) / $step_y)}]
    set left [expr {$x0 + (($x1 - $x0) - $columns * $step_x) / 2 + $step_x / 2}]
    set bottom [expr {$y0 + (($y1 - $y0) - $lines * $step_y) / 2 + $step_y / 2}]
    set centres {}
    for {set j 0} {$j < $lines} {incr j} {
      for {set i 0} {$i < $columns} {incr i} {
        set x [expr {$left + $i * $step_x}]
        set y [expr {$bottom + $j * $step_y}]
        if {$snap} {
          set point [snap_to_rows $x $y $rows $macro_boxes $units]
        } else {
          set point [expr {[in_rows $x $y $rows $macro_boxes] ? [list $x $y] : ""}]
        }
        if {$point ne "" && [lsearch -exact $centres $point] < 0} {
          lappend centres $point
        }
      }
    }
    if {[llength $centres] >= $count} {
      puts [format "$::stage_label: %d group sites at a pitch of %.1f by %.1f um" [llength $centres] $pitch \
        [expr {$pitch * $aspect}]]
      return $centres
    }
    set pitch [expr {$pitch - 0.5}]
  }
  error "$::stage_label: no grid gives $count group sites"
}

# Add one group at a point
# Each input goes to the group's high or low tie, and every output stays open. Inputs of
# NAND, AND-OR, buffer and hold cells are tied high, the others low, which halves the load on
# each tie.
proc add_group {group point cells} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set one [odb::dbNet_create $block ${group}_one]
  set zero [odb::dbNet_create $block ${group}_zero]
  set added {}
  set index {}
  foreach entry $cells {
    lassign $entry kind master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "$::stage_label: no cell $master_name"
    }
    switch $kind {
      tiehi - tielo {
        set name ${group}_$kind
      }
      leaf {
        set name ${group}_leaf
      }
      default {
        set number [expr {[dict exists $index $kind] ? [dict get $index $kind] : 0}]
        dict set index $kind [expr {$number + 1}]
        set name ${group}_${kind}_$number
      }
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
      error "$::stage_label: cannot create $name"
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$kind eq "tiehi" && [$iterm isOutputSignal]} {
        $iterm connect $one
      } elseif {$kind eq "tielo" && [$iterm isOutputSignal]} {
        $iterm connect $zero
      } elseif {[$iterm isInputSignal]} {
        if {$kind in {nand2 ao21 ao22 buf leaf hold}} {
          $iterm connect $one
        } else {
          $iterm connect $zero
        }
      }
    }
    lappend added $inst
  }
  return $added
}

# Measure the reach from every cell to its nearest group
proc group_reach {centres} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set distances {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock] || [string match spare_* [$inst getName]]
        || [string match TAPCELL* [$master getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach centre $centres {
      lassign $centre cx cy
      set length [expr {hypot($x - $cx, $y - $cy) / $units}]
      if {$best eq "" || $length < $best} {
        set best $length
      }
    }
    lappend distances $best
  }
  set distances [lsort -real $distances]
  set count [llength $distances]
  set median [lindex $distances [expr {$count / 2}]]
  set high [lindex $distances [expr {int($count * 0.99)}]]
  set worst [lindex $distances end]
  puts [format "$::stage_label: nearest group from %d cells: median %.1f um, 99%% within %.1f um, worst %.1f um" \
    $count $median $high $worst]
  return [list $median $high $worst]
}

# Remove the fill under the given cells
# The rest of the fill stays, so that the layout changes only where the cells went. The
# gaps left beside the cells are filled again afterwards.
proc remove_covered_fill {insts} {
  set block [ord::get_db_block]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
  }
  set removed 0
  foreach inst $insts {
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $rows $y]} {
      continue
    }
    set kept {}
    foreach fill [dict get $rows $y] {
      set fill_box [$fill getBBox]
      if {[$fill_box xMax] > [$box xMin] && [$fill_box xMin] < [$box xMax]} {
        odb::dbInst_destroy $fill
        incr removed
      } else {
        lappend kept $fill
      }
    }
    dict set rows $y $kept
  }
  return $removed
}
