# Lane routing ECO

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/lane/settings.tcl
set_thread_count $thread_count

# Load the slow and fast corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/8_final.odb
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_layer_parasitics
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m1 [[ord::get_db_tech] findLayer M1]

# Gate contacts covered by routing on M1, in um
# Rule V0.M1.AUX.3 of the platform deck requires the M1 over a V0 to match the V0 width. The
# router ran a net on M1 across the input stub of hold3664 (pin A), right over the V0 at the end
# of the stub. The deck flags only this site on the die.
set contact_sites {
  {47.601 53.865}
}

# Find the nets whose M1 routing covers a point
# Wires, patches and the M1 plates of vias count.
proc m1_routing_nets {x y} {
  global block m1
  set found {}
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      set boxes {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          continue
        }
        set center_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set center_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $m1} {
            lappend boxes [list [expr {$center_x + [$box xMin]}] [expr {$center_y + [$box yMin]}] \
              [expr {$center_x + [$box xMax]}] [expr {$center_y + [$box yMax]}]]
          }
        }
      } elseif {[$shape getTechLayer] eq $m1} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
          lappend found $net
          break
        }
      }
      if {[lsearch -exact $found $net] >= 0} {
        break
      }
    }
  }
  return $found
}

# Name the cell pin of a net under a point
proc pin_at {net x y} {
  global m1
  foreach iterm [$net getITerms] {
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m1} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        if {[$rect xMin] <= $x && $x <= [$rect xMax] && [$rect yMin] <= $y && $y <= [$rect yMax]} {
          return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
        }
      }
    }
  }
  return "no pin"
}

# Collect the nets at the contact sites
set eco_nets {}
foreach site $contact_sites {
  lassign $site site_x site_y
  set x [expr {round($site_x * $dbu)}]
  set y [expr {round($site_y * $dbu)}]
  set nets [m1_routing_nets $x $y]
  if {[llength $nets] == 0} {
    puts "eco: no M1 routing at ($site_x, $site_y), nothing to reroute there"
  }
  foreach net $nets {
    puts "eco: net [$net getName] covers the contact of [pin_at $net $x $y] at ($site_x, $site_y) on M1"
    lappend eco_nets $net
  }
}
set eco_nets [lsort -unique $eco_nets]

# Take out the fill
remove_fillers

# Remove the wires of these nets and route them again from M2 up
# The rerouted nets then reach their pins by vias alone and cannot cross a contact on M1.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach net $eco_nets {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
set bottom_layer [lindex [split $signal_layers -] 0]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $max_routing_layer \
  -output_drc $reports/eco_drc.rpt -verbose 1
set file [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "eco: $violations DRC violations after rerouting [llength $eco_nets] nets"

# Check the contact sites again
set covered 0
foreach site $contact_sites {
  lassign $site site_x site_y
  foreach net [m1_routing_nets [expr {round($site_x * $dbu)}] [expr {round($site_y * $dbu)}]] {
    puts "eco: net [$net getName] still covers ($site_x, $site_y) on M1"
    incr covered
  }
}
if {$covered > 0} {
  error "eco: $covered contact sites are still covered on M1"
}

# Fill the rows
filler_placement $filler_masters
check_placement
global_connect

# Check the routing with the fill in place
drt::check_drc -output_file $reports/eco_final_drc.rpt
set file [open $reports/eco_final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "eco: $violations DRC violations with fill"

# Write the database, the DEF and the routed netlist
write_db $::env(RESULTS_DIR)/8_1_eco.odb
write_def $::env(RESULTS_DIR)/8_1_eco.def
write_verilog -remove_cells $filler_masters $::env(RESULTS_DIR)/8_1_eco.v

# Report timing on extracted wires at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/8_1_eco.spef
read_spef $::env(RESULTS_DIR)/8_1_eco.spef
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 1 > $reports/eco_hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/eco_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.rpt
tee -variable worst -quiet {report_worst_slack -max -digits 1}
tee -variable tns -quiet {report_tns -max -digits 1}
tee -variable hold -quiet {report_worst_slack -min -digits 1}
set worst [lindex $worst end]
set tns [lindex $tns end]
set hold [lindex $hold end]
puts "eco: worst slack $worst ps, TNS $tns ps, worst hold $hold ps"
set summary [open $reports/eco_summary.txt w]
puts $summary "worst_slack_ps $worst\ntns_ps $tns\nworst_hold_ps $hold\nrerouted_nets [llength $eco_nets]\ndrc_violations $violations"
close $summary
