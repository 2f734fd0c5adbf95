# Flat timing of the top and its lanes

source $::env(FLOW_ROOT)/common/platform.tcl
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(REPORTS_DIR)
file mkdir $reports
puts "flat: $mode mode at the $corner corner"

# Stop on a missing input
# The top's SPEF may be left empty only while the top is not routed.
set top_spef $::env(TOP_SPEF)
set inputs [list $::env(TOP_NETLIST) $::env(LANE_NETLIST) $::env(LANE_SPEF) $::env(FLAT_SDC)]
if {$top_spef ne ""} {
  lappend inputs $top_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "flat: $file is missing"
    exit 1
  }
}
puts "flat: top netlist $::env(TOP_NETLIST)"
puts "flat: lane netlist $::env(LANE_NETLIST)"

# Read one corner
foreach lib [liberty_files $corner] {
  read_liberty $lib
}

# Link the lane netlist into every lane instance
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
link_design -hier tsu
set lanes [get_cells -filter "ref_name == tsu_lane" *]
if {![llength $lanes]} {
  puts "flat: the top holds no lane instance"
  exit 1
}
foreach lane $lanes {
  if {![get_property $lane is_hierarchical]} {
    puts "flat: [get_full_name $lane] has no netlist"
    exit 1
  }
}
set leaf_cells [get_cells -hierarchical -filter "is_hierarchical == 0" *]
puts "flat: [llength $lanes] lanes linked, [llength $leaf_cells] cells in all"

# Read each lane's parasitics at its own instance, then the top's
proc read_parasitics {} {
  global lanes top_spef
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
  }
  if {$top_spef ne ""} {
    read_spef $top_spef
  }
}
read_parasitics
if {$top_spef eq ""} {
  puts "flat: the top has no parasitics yet, so its nets count pin loads only"
} else {
  puts "flat: top parasitics $top_spef"
}

# Read the constraints
# A routed top has its clock tree, so the port budgets take the mean clock arrival.
set ::clock_tree_built [expr {$top_spef ne ""}]
read_sdc $::env(FLAT_SDC)

# Derate the SRAMs twice as much, because they have a typical view only
set srams [get_lib_cells [lmap master $macro_masters { string cat */ $master }]]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Read the parasitics again, because a port load set after them is not timed until then
read_parasitics

# Time the clocks
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  puts "flat: clocks propagated through the top's tree"
} else {
  # Time a top without its tree against the lanes' own trees
  # Each lane's tree starts at its clock pin, with no wire delay and about the slew that the
  # lane's own constraints give it (a BUFx4 on the pin), because the top's clock net has no
  # buffers yet and loads every register. The other registers are taken at the lane flops'
  # mean arrival, as a balanced top tree would give.
  set entries {}
  foreach lane $lanes {
    foreach pin [get_pins -of_objects [get_nets [get_full_name $lane]/clk]] {
      if {![get_property $pin is_hierarchical]} {
        lappend entries $pin
      }
    }
  }
  set entry_names [lmap pin $entries { get_full_name $pin }]
  set drivers {}
  foreach pin [get_fanin -to $entries -flat -pin_levels 1] {
    if {[get_full_name $pin] ni $entry_names} {
      lappend drivers $pin
    }
  }
  set_propagated_clock $entries
  set_assigned_delay -net -from $drivers -to $entries 0
  set_assigned_transition [dict get {slow 60 fast 35} $corner] $entries

  # Average the lane flops' clock arrival
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match u_lane* [get_full_name $pin]] || [get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    incr count
  }
  set mean [expr {$sum / $count}]
  set_clock_latency $mean [all_clocks]
  puts [format "flat: the top has no clock tree yet, so its registers are taken at the lane flops' mean clock arrival, %.1f ps" $mean]
}

# Names of the nets that a SPEF file describes
proc spef_nets {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set names [dict create]
  foreach {- index name} [regexp -all -inline -line {^\*([0-9]+) (\S+)$} $text] {
    dict set names *$index $name
  }
  set nets [dict create]
  foreach {- name} [regexp -all -inline -line {^\*D_NET (\S+)} $text] {
    if {[dict exists $names $name]} {
      set name [dict get $names $name]
    }
    dict set nets [string map {\\ {}} $name] 1
  }
  return $nets
}

# Nets of one level that join two pins or more and that the SPEF leaves out
# A lane's port counts as one of its net's pins.
proc unextracted_nets {scope described} {
  set prefix [expr {$scope eq "" ? "" : "$scope/"}]
  set missing {}
  foreach net [get_nets $prefix*] {
    set name [string range [get_full_name $net] [string length $prefix] end]
    if {[dict exists $described $name]} {
      continue
    }
    set ends [llength [get_pins -quiet -of_objects $net]]
    if {$scope eq ""} {
      incr ends [llength [get_ports -quiet -of_objects $net]]
    } else {
      incr ends [llength [get_pins -quiet $prefix$name]]
    }
    if {$ends > 1} {
      lappend missing [get_full_name $net]
    }
  }
  return $missing
}

# Check that each SPEF covers its level
# The timer's own count below misses a net whose top part is absent while its lane part
# was read, so the files are checked by name first. The lanes share one netlist and one
# SPEF, so the first lane stands for all of them here.
set missing [unextracted_nets [get_full_name [lindex $lanes 0]] [spef_nets $::env(LANE_SPEF)]]
if {$top_spef ne ""} {
  lappend missing {*}[unextracted_nets "" [spef_nets $top_spef]]
}
puts "flat: [llength $missing] nets are missing from their SPEF[expr {[llength $missing] ? ", such as [lindex $missing 0]" : ""}]"

# Check that every driver with a load has parasitics
# Without the top's SPEF, only nets that stay inside a lane are held to it.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set file [open $reports/annotation.rpt w]
puts $file $text
close $file
set partial ""
foreach line [split $text \n] {
  if {[regexp {^Found [0-9]+ (partially )?unannotated} $line -> partial]} {
    continue
  }
  set name [string trim $line]
  set lane [lindex [regexp -inline {^u_lane[0-9]+/} $name] 0]
  if {$name eq "" || ($top_spef eq "" && $lane eq "")} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports $name]
  }
  # Leave out the driver's own cell, which the walk enters through arcs such as CON to SN
  set cell [string range $name 0 [string last / $name]]
  set loads {}
  foreach pin [get_fanout -from $driver -flat -pin_levels 1] {
    set load [get_full_name $pin]
    if {$load ne $name && ($cell eq "" || ![string match $cell* $load])} {
      lappend loads $load
    }
  }
  if {![llength $loads]} {
    continue
  }
  if {$top_spef eq "" && $partial ne "" && [llength [lsearch -all -inline -not -glob $loads $lane*]]} {
    continue
  }
  lappend missing $name
}
puts "flat: [llength $missing] nets or drivers lack parasitics in all[expr {[llength $missing] ? ", such as [lindex $missing end]" : ""}]"

# Report the worst paths
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/hold.rpt

# Report the worst paths across a lane boundary
# Paths from the top's ports into a lane count with the spine's.
set lane_inputs [get_pins -filter "direction == input && name != clk" [lmap lane $lanes { string cat [get_full_name $lane] /* }]]
set lane_outputs [get_pins -filter "direction == output" [lmap lane $lanes { string cat [get_full_name $lane] /* }]]
set crossings {}
foreach name {spine_to_lane lane_to_spine} pins [list $lane_inputs $lane_outputs] {
  foreach side {max min} check {setup hold} {
    report_checks -path_delay $side -through $pins -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/${name}_$check.rpt
    set path [lindex [find_timing_paths -path_delay $side -through $pins] 0]
    lappend crossings [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
  }
}

# Sum up the session
tee -variable worst -quiet {report_worst_slack -max -digits 1}
tee -variable tns -quiet {report_tns -max -digits 1}
tee -variable hold -quiet {report_worst_slack -min -digits 1}
set worst [lindex $worst end]
set tns [lindex $tns end]
set hold [lindex $hold end]
set verdict [expr {$worst >= 0 && $hold >= 0 && ![llength $missing] ? "pass" : "fail"}]
lassign $crossings in_setup in_hold out_setup out_hold
puts "flat: $mode $corner worst slack $worst ps, TNS $tns ps, worst hold $hold ps"
puts "flat: spine to lane setup $in_setup ps, hold $in_hold ps"
puts "flat: lane to spine setup $out_setup ps, hold $out_hold ps"
set parasitics [expr {$top_spef eq "" ? "lanes" : "all"}]
set file [open $reports/summary.tsv w]
puts $file [join [list $mode $corner $worst $tns $hold $in_setup $in_hold $out_setup $out_hold [llength $missing] $parasitics $verdict] \t]
close $file
