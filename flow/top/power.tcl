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
# These blockages keep the via stacks off the band's M6 tracks, and are removed afterwards so
# that the buses can route there. The clock corridors of the floorplan stay, and keep the stacks
# off the tree's tracks in the same way.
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
# The M5 straps serve the spine's rows only, because the lane halo covers the channels.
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
# A stack lands on every lane pin under each M8 strap of its rail. Its rows of cuts are
# limited, so that its M6 and M7 pads stay within their maximum width.
set halo_x [expr {[microns [dict get $geometry channel]] / 2}]
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master \
  -halo [list $halo_x 0 $halo_x 0]
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_rows

# Add M7 straps over the lanes
# They run between the lane's pin pairs, VDD and VSS centred in each gap, clear of the
# stacks' M7 pads, and carry current north and south beside the M9 straps.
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
  set strap_step [expr {$lane_m7_strap_width + $lane_m7_strap_spacing}]
  puts [format "power: lane pin pairs every %.3f um, M7 straps centred at %.3f um in each lane" \
    [microns $pair_pitch] $gap_centre]
  add_pdn_stripe -grid lanes -layer M7 -width $lane_m7_strap_width -spacing $lane_m7_strap_spacing \
    -pitch [microns $pair_pitch] -offset [expr {$gap_centre - $strap_step / 2}] -starts_with POWER
  add_pdn_connect -grid lanes -layers {M7 M8} -cut_pitch $stack_cut_pitch
}

pdngen

foreach blockage $band_blockages {
  odb::dbObstruction_destroy $blockage
}

write_db $::env(RESULTS_DIR)/3_power.odb
write_def $::env(RESULTS_DIR)/3_power.def
