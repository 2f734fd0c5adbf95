# One spare flop put into use in metal

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl
set_thread_count 8
set stage_label spare_flop

# Load the slow and fast corners
define_corners slow fast
foreach corner {slow fast} lane_lib [list $::env(LANE_SLOW_LIB) $::env(LANE_FAST_LIB)] {
  foreach lib [concat [liberty_files $corner] $lane_lib] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(SPARE_FLOP_START)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_layer_parasitics
set out $::env(SPARE_FLOP_OUT)
file mkdir $out
set block [ord::get_db_block]
source $::env(FLOW_ROOT)/common/held_routing.tcl

# Record the start, fill included
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set start_nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
}

# Open the incremental global route before the netlist changes
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "spare flop: [$inst getName]/$pin is not connected"
  }
  return $net
}
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# Tell an ungated leaf of clk
# A leaf is ungated when every cell from its input back to the clk port is a buffer or an inverter.
set clock_port [[$block findBTerm clk] getNet]
proc ungated {net} {
  global clock_port
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $clock_port} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKBUF|CKINV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Find the spine's clk leaves and the chain flops that they drive
set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^BUF} $master] || [string match spare_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set flops {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" &&
        [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
      lappend flops [$iterm getInst]
    }
  }
  if {$flops ne "" && [ungated [[$inst findITerm A] getNet]]} {
    lappend leaves [list $inst $flops]
  }
}
puts "spare flop: [llength $leaves] ungated clk leaves drive scan flops"

# Take the spine group whose leaf buffer is nearest such a leaf
set best ""
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g[0-9]+)_leaf$} [$inst getName] -> group]} {
    continue
  }
  foreach entry $leaves {
    set length [distance [centre $inst] [centre [lindex $entry 0]]]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $group $entry]
    }
  }
}
lassign $best length group entry
lassign $entry leaf flops
set spare [$block findInst ${group}_sdfh_0]
set spare_leaf [$block findInst ${group}_leaf]
set holds [list [$block findInst ${group}_hold_0] [$block findInst ${group}_hold_1]]
puts "spare flop: group $group, [format %.1f [expr {$length / double([$block getDbUnitsPerMicron])}]] um from leaf [$leaf getName]"

# Pick the flop on that leaf nearest the spare whose scan output feeds the next flop's SI
set chosen ""
foreach flop $flops {
  set successor ""
  foreach iterm [[pin_net $flop QN] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      set successor [$iterm getInst]
    }
  }
  if {$successor eq ""} {
    continue
  }
  set length [distance [centre $flop] [centre $spare]]
  if {$chosen eq "" || $length < [lindex $chosen 0]} {
    set chosen [list $length $flop $successor]
  }
}
if {$chosen eq ""} {
  error "spare flop: no flop of leaf [$leaf getName] has a scan successor"
}
lassign $chosen length flop successor
puts "spare flop: copy of [$flop getName], stitched ahead of [$successor getName]"

# Clock the group's leaf buffer from the leaf's parent, and the spare from the new leaf
set parent [pin_net $leaf A]
reconnect $spare_leaf A $parent
set spare_clock [odb::dbNet_create $block spare_flop_clock]
$spare_clock setSigType CLOCK
reconnect $spare_leaf Y $spare_clock
reconnect $spare CLK $spare_clock
puts "spare flop: $group leaf buffer on [$parent getName], the parent of [$leaf getName]"

# Load the copied flop's next state, and shift from it
reconnect $spare D [pin_net $flop D]
reconnect $spare SE [pin_net $flop SE]
reconnect $spare SI [pin_net $flop QN]

# Close the scan hop to the successor through the group's hold cells
set hop [odb::dbNet_create $block spare_flop_scan_0]
reconnect $spare QN $hop
reconnect [lindex $holds 0] A $hop
set hop [odb::dbNet_create $block spare_flop_scan_1]
reconnect [lindex $holds 0] Y $hop
reconnect [lindex $holds 1] A $hop
set hop [odb::dbNet_create $block spare_flop_scan_2]
reconnect [lindex $holds 1] Y $hop
reconnect $successor SI $hop

# Route the new and touched nets with every other net's wires held
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_nets $name]
      || [dict get $start_nets $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
    lappend touched $net
  }
}
puts "spare flop: [llength $touched] new and touched nets: [lsort [lmap net $touched {$net getName}]]"
set violations [route_nets_held $touched $out/spare_flop_drc.rpt]
puts "spare flop: $violations router DRC markers after routing"
global_connect
drt::check_drc -output_file $out/spare_flop_final_drc.rpt
puts "spare flop: [drc_count $out/spare_flop_final_drc.rpt] DRC violations"

# Check that no cell was added, removed, moved or resized
set changed [expr {[llength [$block getInsts]] - [dict size $start_cells]}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
puts "spare flop: $changed cells added, removed, moved or resized"
if {$changed != 0} {
  error "spare flop: the metal-only change changed cells"
}

# Write the copy
write_db $out/spare_flop.odb
write_def $out/spare_flop.def
write_verilog -remove_cells $filler_masters $out/spare_flop.v

# Report timing on extracted wires at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/spare_flop.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/spare_flop.spef
}
foreach pin [list [$spare getName]/D [$spare getName]/SI [$successor getName]/SI] {
  report_checks -path_delay max -scenes slow -to $pin -digits 1 -fields {slew cap}
  report_checks -path_delay min -scenes fast -to $pin -digits 1
}
tee -variable worst -quiet {report_worst_slack -max -digits 1}
tee -variable hold -quiet {report_worst_slack -min -digits 1}
puts "spare flop: worst slack [lindex $worst end] ps, worst hold [lindex $hold end] ps"
