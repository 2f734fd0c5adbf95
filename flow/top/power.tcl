# Top power grid

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl
source $::env(FLOW_ROOT)/top/strip.tcl
set_thread_count $thread_count

read_db $::env(RESULTS_DIR)/2_scan_swap.odb

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set geometry [lane_geometry]
proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Hold the bus bands while the grid is built
# These blockages keep the via stacks off the M6 tracks of the band, and are removed afterwards
# so that the buses can route there. The clock corridors of the floorplan stay, and keep the
# stacks off the tree tracks in the same way.
set m6 [$tech findLayer M6]
set m6_pitch [$m6 getPitch]
set band_blockages {}
foreach {name spec} $bus_bands {
  lassign [dict get $spec columns] from to
  set x1 [column_x $geometry $from]
  set x2 [column_x $geometry $to]
  set height [expr {[dict get $spec tracks] * $m6_pitch}]
  if {[dict get $spec row] eq "top"} {
    set y1 [dict get $geometry strip_top]
    set y2 [expr {$y1 + $height}]
  } else {
    set y2 [dict get $geometry strip_bottom]
    set y1 [expr {$y2 - $height}]
  }
  lappend band_blockages [odb::dbObstruction_create $block $m6 $x1 $y1 $x2 $y2]
  puts [format "power: %s band %.3f to %.3f um in x, %.3f to %.3f um in y" \
    $name [microns $x1] [microns $x2] [microns $y1] [microns $y2]]
}

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The M5 straps serve only the spine rows, because the lane halo covers the channels.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $upper_strap_width -spacing $upper_strap_spacing \
  -pitch $m8_strap_pitch -offset [expr {$m8_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -spacing $upper_strap_spacing \
  -pitch $m9_strap_pitch -offset [expr {$m9_strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# Drop onto the lane straps
# A stack lands on each lane pin under each M8 strap of its rail. Its rows of cuts are
# limited to keep its M6 and M7 pads within their maximum width.
set halo_x [expr {[microns [dict get $geometry channel]] / 2}]
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master \
  -halo [list $halo_x 0 $halo_x 0]
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_rows

# Add M7 straps over the lanes
# They run between the lane pin pairs, with VDD and VSS centred in each gap and clear of the
# M7 pads of the stacks, and carry current north and south beside the M9 straps.
if {$lane_m7_strap_width > 0} {
  set pins {}
  foreach terminal [[$db findMaster $lane_master] getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach pin [$terminal getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M5"} {
          lappend pins [$box xMin] [$box xMax]
        }
      }
    }
  }
  set pins [lsort -integer $pins]
  set pair_right [lindex $pins 3]
  set next_left [lindex $pins 4]
  set pair_pitch [expr {$next_left - [lindex $pins 0]}]
  set gap_centre [microns [expr {($pair_right + $next_left) / 2}]]
  set group [expr {2 * $lane_m7_strap_pairs * $lane_m7_strap_width + \
    (2 * $lane_m7_strap_pairs - 1) * $lane_m7_strap_spacing}]
  set first [expr {$gap_centre - $group / 2 + $lane_m7_strap_width / 2}]
  puts [format "power: lane pin pairs every %.3f um, %d M7 straps from %.3f um in each gap" \
    [microns $pair_pitch] [expr {2 * $lane_m7_strap_pairs}] $first]
  for {set pair 0} {$pair < $lane_m7_strap_pairs} {incr pair} {
    set offset [expr {$first + 2 * $pair * ($lane_m7_strap_width + $lane_m7_strap_spacing)}]
    add_pdn_stripe -grid lanes -layer M7 -width $lane_m7_strap_width -spacing $lane_m7_strap_spacing \
      -pitch [microns $pair_pitch] -offset $offset -starts_with POWER
  }
  add_pdn_connect -grid lanes -layers {M7 M8} -cut_pitch $stack_cut_pitch
}

pdngen

# Keep the lane M7 straps inside the lanes
# pdngen extends them across the strip and over the lane edges, where they met the M7 pads of
# the spine stacks. Each strap keeps its parts over the lanes, less a margin at the edges, and
# its vias elsewhere are removed.
if {$lane_m7_strap_width > 0} {
  set m7 [$tech findLayer M7]
  set strap [ord::microns_to_dbu $lane_m7_strap_width]
  set margin [ord::microns_to_dbu $lane_m7_edge_margin]
  set outlines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
      set outline [$inst getBBox]
      lappend outlines [list [$outline xMin] [expr {[$outline yMin] + $margin}] [$outline xMax] \
        [expr {[$outline yMax] - $margin}]]
    }
  }
  set pieces 0
  set dropped 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getDX] != $strap} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL" || [$via getBottomLayer] ne $m7} {
            continue
          }
        } elseif {[$box getTechLayer] ne $m7} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set inside 0
        foreach outline $outlines {
          lassign $outline left low right high
          if {$x < $left || $x > $right} {
            continue
          }
          if {[$box yMin] >= $low && [$box yMax] <= $high} {
            set inside 1
            break
          }
          set y1 [expr {max([$box yMin], $low)}]
          set y2 [expr {min([$box yMax], $high)}]
          if {![$box isVia] && $y2 > $y1} {
            odb::dbSBox_create $swire $m7 [$box xMin] $y1 [$box xMax] $y2 STRIPE
            incr pieces
          }
        }
        if {!$inside} {
          odb::dbSBox_destroy $box
          incr dropped
        }
      }
    }
  }

  # Drop the pins that pdngen left where the straps met the die edge
  set pins 0
  foreach net_name {VDD VSS} {
    foreach port [[$block findNet $net_name] getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          if {[$box getTechLayer] eq $m7} {
            odb::dbBox_destroy $box
            incr pins
          }
        }
      }
    }
  }
  puts "power: lane M7 straps cut into $pieces pieces inside the lanes, $dropped straps and vias and $pins pin shapes removed"
}

# Trim the supply wires below M8 to the die
# pdngen lets straps run 9 nm past the die edges. The M8 and M9 straps keep their length,
# because the grid pins on them end there too.
set die [$block getDieArea]
set trimmed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] in {M8 M9}} {
        continue
      }
      if {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && \
          [$box yMax] <= [$die yMax]} {
        continue
      }
      odb::dbSBox_create $swire [$box getTechLayer] [expr {max([$box xMin], [$die xMin])}] \
        [expr {max([$box yMin], [$die yMin])}] [expr {min([$box xMax], [$die xMax])}] \
        [expr {min([$box yMax], [$die yMax])}] [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr trimmed
    }
  }
}
puts "power: $trimmed supply wires trimmed to the die"

foreach blockage $band_blockages {
  odb::dbObstruction_destroy $blockage
}

write_db $::env(RESULTS_DIR)/3_power.odb
write_def $::env(RESULTS_DIR)/3_power.def
