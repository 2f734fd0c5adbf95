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

# Align the M8 straps with the lane landing contract
# Each M8 strap lands a stack on every lane pin of its rail that it crosses, and the lane is
# signed off with its supply fed at those points alone. The strap centres of each rail must
# therefore meet the contracted rows in both lane rows. The top row fixes the offset, and the
# mirrored row meets the same rows because of where the floorplan places it.
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $m8_strap_pitch]
set first_lane [lindex [dict get $lane_rows top instances] 0]
set lane_y [[[$block findInst $first_lane] getBBox] yMin]
# The offset places the centre of the first strap, which is VSS, and VDD follows one strap
# width and spacing above it.
set vdd_after_vss [ord::microns_to_dbu [expr {$upper_strap_width + $upper_strap_spacing}]]
set vdd_row [expr {$lane_y + [ord::microns_to_dbu $landing_vdd_row] - [$core yMin] - $vdd_after_vss}]
set m8_offset [microns [expr {($vdd_row % $pitch + $pitch) % $pitch}]]
puts [format "power: M8 straps from %.3f um above the core, VDD rows %.2f um above the lane edge" \
  $m8_offset $landing_vdd_row]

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
  -pitch $m8_strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -spacing $upper_strap_spacing \
  -pitch $m9_strap_pitch -offset [expr {$m9_strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# Drop onto the lane straps
# A stack lands on each lane pin under each M8 strap of its rail, over the bus bands too.
# Its rows of cuts are limited to keep its M6 and M7 pads within their maximum width.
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

write_db $::env(RESULTS_DIR)/3_power.odb
write_def $::env(RESULTS_DIR)/3_power.def
