# Placement and routing beside held wires

# Count the router's DRC markers
proc drc_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# Route the given nets with every neighbouring wire held
# The router moves the wires of nets next to the ones that it routes, fixed ones too, and
# routes again any net whose guide the incremental global route changed. Every other net with
# a wire is made a special net for the run, with its wires copied as special wires, and gets
# its own wires back afterwards.
proc route_nets_held {nets report} {
  global min_routing_layer max_routing_layer
  set block [ord::get_db_block]
  set open {}
  foreach net $nets {
    dict set open [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # Copy the neighbours' wires as special wires
  set held {}
  set shapes 0
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[dict exists $open [$net getName]] || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] \
          [expr {[$shape yMin] - [$via_box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_detach $wire
    $net setSpecial
    lappend held [list $net $wire $swire]
  }
  puts "$::stage_label: [llength $held] neighbouring nets held with $shapes shapes while [llength $nets] nets are routed"

  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $report -verbose 1

  # Give the held nets their own wires back
  foreach entry $held {
    lassign $entry net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    odb::dbWire_attach $wire $net
  }
  return [drc_count $report]
}

# Add a blocked span to each row that a box overlaps
proc block_span {rows_name blocked_name a0 b0 a1 b1} {
  upvar $rows_name rows $blocked_name blocked
  foreach entry $rows {
    lassign $entry row rx0 ry0 rx1 ry1
    if {$b1 <= $ry0 || $b0 >= $ry1 || $a1 <= $rx0 || $a0 >= $rx1} {
      continue
    }
    dict lappend blocked [$row getName] [list $a0 $a1]
  }
}

# Place each given cell on the nearest free sites that no other net's wire crosses
# A held wire over a new cell's pins or obstructions could not move, so each cell goes where
# M1, V1 and M2 are clear of the wires of nets that stay, with one track to spare, and
# where no other cell stands. The open nets are routed again and do not count.
proc place_clear {insts open_nets reach} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr {round($reach * $units)}]
  set spare [expr {round(0.036 * $units)}]

  # Keep one site free on each side of a new cell
  # Cells that abut a placed neighbour lost the access points of some pins.
  set padding [expr {round($::site_width * $units)}]
  set moving {}
  foreach inst $insts {
    dict set moving [$inst getName] 1
  }

  # Bound the search
  set region {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if {$region eq ""} {
      set region [list $x $y $x $y]
    }
    lassign $region x0 y0 x1 y1
    set region [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  lassign $region x0 y0 x1 y1
  set x0 [expr {$x0 - $reach}]
  set y0 [expr {$y0 - $reach}]
  set x1 [expr {$x1 + $reach}]
  set y1 [expr {$y1 + $reach}]

  # Collect the rows in reach
  set rows {}
  set blocked {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $y0 || [$box yMin] > $y1 || [$box xMax] < $x0 || [$box xMin] > $x1} {
      continue
    }
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

    # Keep the search inside the window, where the blocking below is complete
    if {$x0 > [$box xMin]} {
      dict lappend blocked [$row getName] [list [$box xMin] [expr {min($x0, [$box xMax])}]]
    }
    if {$x1 < [$box xMax]} {
      dict lappend blocked [$row getName] [list [expr {max($x1, [$box xMin])}] [$box xMax]]
    }
  }

  # Block the cells that stay
  foreach inst [$block getInsts] {
    if {[dict exists $moving [$inst getName]] || [[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? round($::macro_halo * $units) : 0}]
    if {[$box xMax] + $grow < $x0 || [$box xMin] - $grow > $x1 || [$box yMax] + $grow < $y0 || [$box yMin] - $grow > $y1} {
      continue
    }
    set pad [expr {$grow > 0 ? $grow : $padding}]
    block_span rows blocked [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $pad}] \
      [expr {[$box yMax] + $grow}]
  }

  # Block the wires of the nets that stay
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set low_layers $::clear_layers
  foreach net [$block getNets] {
    if {[dict exists $open_nets [$net getName]] || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
      continue
    }
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set low [expr {[$via getBottomLayer] ne "NULL" && [[$via getBottomLayer] getName] in $low_layers}]
      } else {
        set low [expr {[[$shape getTechLayer] getName] in $low_layers}]
      }
      if {$low} {
        block_span rows blocked [expr {[$shape xMin] - $spare}] [expr {[$shape yMin] - $spare}] \
          [expr {[$shape xMax] + $spare}] [expr {[$shape yMax] + $spare}]
      }
    }
  }

  # Take the nearest free gap for each cell
  set placed 0
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] tx ty
    set best ""
    foreach entry $rows {
      lassign $entry row rx0 ry0 rx1 ry1
      set site [[$row getSite] getWidth]
      set spans [lsort -integer -index 0 [expr {[dict exists $blocked [$row getName]] ? [dict get $blocked [$row getName]] : {}}]]
      set free_from $rx0
      foreach span [concat $spans [list [list $rx1 $rx1]]] {
        lassign $span s0 s1
        set gap_start [expr {$rx0 + (($free_from - $rx0 + $site - 1) / $site) * $site}]
        set gap_end [expr {min($s0, $rx1)}]
        if {$gap_end - $gap_start >= $width} {
          set x [expr {min(max($tx, $gap_start), $gap_end - $width)}]
          set x [expr {$rx0 + (($x - $rx0) / $site) * $site}]
          if {$x < $gap_start} {
            incr x $site
          }
          if {$x + $width <= $gap_end} {
            set cost [expr {abs($x - $tx) + abs($ry0 - $ty)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $row $x $ry0]
            }
          }
        }
        set free_from [expr {max($free_from, $s1)}]
      }
    }
    if {$best eq ""} {
      error "$::stage_label: no free gap for [$inst getName] within reach"
    }
    lassign $best cost row x y
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    block_span rows blocked [expr {$x - $padding}] $y [expr {$x + $width + $padding}] [expr {$y + [[$inst getMaster] getHeight]}]
    if {$cost > 0} {
      incr placed
    }
  }
  return $placed
}
