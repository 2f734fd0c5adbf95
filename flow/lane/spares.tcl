# Lane spare cells

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/lane/settings.tcl
set_thread_count $layout_thread_count
set stage_label spares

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

source $::env(FLOW_ROOT)/common/spare_cells.tcl
source $::env(FLOW_ROOT)/common/held_routing.tcl
set start_cells [start_record]
puts "spares: start with [dict size $start_cells] cells"

# Open the incremental global route before the netlist changes
# The fill stays in place. The spares are placed as if it were not there, and only the fill
# under them is removed.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Group mix
# Two scan flops, the gates that most fixes need, a buffer of the clock-leaf type and two
# hold cells, so that a flop put into use later can be clocked and its scan hop closed in
# metal. Sixteen cells a group, in at least 31 groups, about 2% of the lane's cells.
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

# Spread the groups over the rows
# Each group goes to the free sites nearest its grid point, clear of the macros' halo and of
# the M1 and M2 wires of every net. The flops hold M2 shapes of their own, and a short pin
# under a held M2 wire can lose its last access point, so M2 must be clear. Where M2 is too full
# within 15 um, the group may spread to 30 um.
set clear_layers {M1 V1 M2}
set centres [group_centres $group_count 40.0 1.0 [macro_keepouts $macro_halo] 1]
set spare_cells {}
set spare_nets {}
set number 0
foreach centre $centres {
  set group [format "spare_g%02d" $number]
  set cells [add_group $group $centre $group_cells]
  set open {}
  foreach net [list [$block findNet ${group}_one] [$block findNet ${group}_zero]] {
    dict set open [$net getName] 1
    lappend spare_nets $net
  }
  if {[catch {place_clear $cells $open 15.0}]} {
    place_clear $cells $open 30.0
    puts "spares: $group spread to 30 um"
  }
  lappend spare_cells {*}$cells
  incr number
}
puts "spares: [llength $spare_cells] spare cells in $number groups"

# Take out the fill under the spares
puts "spares: [remove_covered_fill $spare_cells] fill cells under the spares removed"

# Record the groups as they were placed
set groups [open $reports/spares.txt w]
foreach inst $spare_cells {
  lassign [$inst getLocation] x y
  puts $groups [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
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
  error "spares: $moved cells of the routed lane moved"
}

# Write the database, the DEF and the routed netlist
write_db $::env(RESULTS_DIR)/9_spares.odb
write_def $::env(RESULTS_DIR)/9_spares.def
write_verilog -remove_cells $filler_masters $::env(RESULTS_DIR)/9_spares.v

# Report timing on extracted wires at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/9_spares.spef
read_spef $::env(RESULTS_DIR)/9_spares.spef
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/spares_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/spares_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/spares_limits.rpt
tee -variable worst -quiet {report_worst_slack -max -digits 1}
tee -variable hold -quiet {report_worst_slack -min -digits 1}
puts "spares: worst slack [lindex $worst end] ps, worst hold [lindex $hold end] ps"
