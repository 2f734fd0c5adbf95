# Top spare cells

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl
set_thread_count 8
set stage_label spares

# Load the slow and fast corners
define_corners slow fast
foreach corner {slow fast} lane_lib [list $::env(LANE_SLOW_LIB) $::env(LANE_FAST_LIB)] {
  foreach lib [concat [liberty_files $corner] $lane_lib] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/10_status.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_layer_parasitics
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

source $::env(FLOW_ROOT)/common/spare_cells.tcl
source $::env(FLOW_ROOT)/common/held_routing.tcl
set start_cells [start_record]
puts "spares: start with [dict size $start_cells] cells"

# Open the incremental global route before the netlist changes
# The fill stays in place. The spares are placed as if it were not there, and only the fill
# under them is removed.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental

# Group mix, as in the lane
set leaf_master [leaf_buffer_master]
set group_cells [list \
  {sdfh SDFHx1_ASAP7_75t_L} {sdfh SDFHx1_ASAP7_75t_L} \
  {nand2 NAND2x1_ASAP7_75t_L} {nor2 NOR2x1_ASAP7_75t_L} \
  {inv INVx1_ASAP7_75t_L} {inv INVx1_ASAP7_75t_L} \
  {ao21 AO21x1_ASAP7_75t_L} {ao22 AO22x1_ASAP7_75t_L} {oa22 OA22x2_ASAP7_75t_L} \
  {xor2 XOR2x1_ASAP7_75t_L} {buf BUFx2_ASAP7_75t_L} [list leaf $leaf_master] \
  {hold HB1xp67_ASAP7_75t_L} {hold HB1xp67_ASAP7_75t_L} \
  {tiehi TIEHIx1_ASAP7_75t_L} {tielo TIELOx1_ASAP7_75t_L}]
set group_count 31

# Register-port group mix
# Three groups beside the read-data registers hold the 16 AND-OR terms and the decode of one
# register address with its qualifiers, about 20 gates, and spares for a later change.
set port_cells {
  {nor2 NOR2x1_ASAP7_75t_L} {nor2 NOR2x1_ASAP7_75t_L} {nor2 NOR2x1_ASAP7_75t_L} {nor2 NOR2x1_ASAP7_75t_L}
  {nor2 NOR2x1_ASAP7_75t_L} {nand2 NAND2x1_ASAP7_75t_L} {nand2 NAND2x1_ASAP7_75t_L} {nand2 NAND2x1_ASAP7_75t_L}
  {inv INVx1_ASAP7_75t_L} {ao21 AO21x1_ASAP7_75t_L} {ao21 AO21x1_ASAP7_75t_L} {ao21 AO21x1_ASAP7_75t_L}
  {ao21 AO21x1_ASAP7_75t_L} {ao21 AO21x1_ASAP7_75t_L} {ao21 AO21x1_ASAP7_75t_L} {buf BUFx2_ASAP7_75t_L}
  {tiehi TIEHIx1_ASAP7_75t_L} {tielo TIELOx1_ASAP7_75t_L}
}
set port_group_count 3

# Place the spare groups
# Each group goes to the free sites nearest its point, clear of the lanes' halo and of the M1
# and M2 wires of every net, and may spread to 30 um where M2 is full.
set macro_halo $lane_row_halo
set clear_layers {M1 V1 M2}
proc place_group {group point cells} {
  global block spare_cells spare_nets
  set added [add_group $group $point $cells]
  set open {}
  foreach net [list [$block findNet ${group}_one] [$block findNet ${group}_zero]] {
    dict set open [$net getName] 1
    lappend spare_nets $net
  }
  if {[catch {place_clear $added $open 15.0}]} {
    place_clear $added $open 30.0
    puts "spares: $group spread to 30 um"
  }
  lappend spare_cells {*}$added
}
set spare_cells {}
set spare_nets {}

# Put the register-port groups at the middle of the read-data registers
set x 0.0
set y 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match *u_regs.reg_rdata* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lassign [$inst getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    incr count
  }
}
if {$count != 32} {
  error "spares: $count read-data registers found, not 32"
}
set port_point [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
puts [format "spares: read-data registers centred at %.1f %.1f um" [expr {[lindex $port_point 0] / $units}] \
  [expr {[lindex $port_point 1] / $units}]]
for {set number 0} {$number < $port_group_count} {incr number} {
  place_group [format "spare_p%02d" $number] $port_point $port_cells
}

# Spread the other groups over the spine's rows
set centres [group_centres $group_count 100.0 0.5 [macro_keepouts $macro_halo] 0]
set number 0
foreach centre $centres {
  place_group [format "spare_g%02d" $number] $centre $group_cells
  incr number
}
puts "spares: [llength $spare_cells] spare cells in [expr {$number + $port_group_count}] groups"

# Take out the fill under the spares
puts "spares: [remove_covered_fill $spare_cells] fill cells under the spares removed"

# Record the groups as they were placed
set groups [open $reports/spares.txt w]
foreach inst $spare_cells {
  lassign [$inst getLocation] px py
  puts $groups [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$px / $units}] \
    [expr {$py / $units}]]
}
close $groups
set placed_centres {}
foreach inst $spare_cells {
  if {[string match *_tielo [$inst getName]]} {
    lappend placed_centres [$inst getLocation]
  }
}
group_reach $placed_centres

# Route the tie nets with every other net's wires held
set violations [route_nets_held $spare_nets $reports/spares_drc.rpt]
puts "spares: $violations router DRC markers after routing [llength $spare_nets] tie nets"

# Fill the gaps beside the spares and check the routing with the fill in place
filler_placement $filler_masters
check_placement
global_connect
drt::check_drc -output_file $reports/spares_final_drc.rpt
set violations [drc_count $reports/spares_final_drc.rpt]
puts "spares: $violations DRC violations with fill"

# Count what moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr moved
  }
}
puts "spares: $moved start cells moved"
if {$moved > 0} {
  error "spares: $moved cells of the routed top moved"
}

# Write the database, the DEF and the routed netlist
write_db $::env(RESULTS_DIR)/11_spares.odb
write_def $::env(RESULTS_DIR)/11_spares.def
write_verilog -remove_cells $filler_masters $::env(RESULTS_DIR)/11_spares.v

# Report timing on extracted wires at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/11_spares.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/11_spares.spef
}
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/spares_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 1 > $reports/spares_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/spares_limits.rpt
tee -variable worst -quiet {report_worst_slack -max -digits 1}
tee -variable hold -quiet {report_worst_slack -min -digits 1}
puts "spares: worst slack [lindex $worst end] ps, worst hold [lindex $hold end] ps"
