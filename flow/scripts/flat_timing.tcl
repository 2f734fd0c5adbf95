# Flat timing of the top and its lanes

source $::env(FLOW_ROOT)/common/platform.tcl
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(REPORTS_DIR)
file mkdir $reports
puts "flat: $mode mode at the $corner corner"

# Check the inputs
# The top SPEF may be left empty only while the top is not routed.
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

# Link the lane netlist into each lane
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

# Read lane SPEF per instance, then top SPEF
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
# A routed top has its clock tree. The port budgets then take the mean clock arrival over the
# top's own registers, which are the only ones that the block's ports reach. Sign-off sees
# the lanes through their Liberty and takes the same registers. The constraints' reference is
# replaced here because, with the lanes flat, it would also average over their registers.
set ::clock_tree_built [expr {$top_spef ne ""}]
proc at_top_mean_arrival {clock} {
  if {!$::clock_tree_built} {
    return [list -clock $clock]
  }
  set_propagated_clock [all_clocks]
  set times {}
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match u_lane* [get_full_name $pin]]} {
      continue
    }
    dict set pins [get_full_name $pin] $pin
    dict set times [get_full_name $pin] \
      [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set ranked [lmap {name time} $times { list [expr {abs($time - $mean)}] $name }]
  set reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  puts [format "flat: %s ports timed from %s, %.1f ps, the mean over %d top registers" $clock \
    $reference [dict get $times $reference] [dict size $times]]
  return [list -clock $clock -reference_pin [dict get $pins $reference]]
}
set stream [open $::env(FLAT_SDC)]
set constraints [string map {{[at_mean_arrival } {[at_top_mean_arrival }} [read $stream]]
close $stream
set flat_sdc $reports/flat.sdc
set stream [open $flat_sdc w]
puts $stream $constraints
close $stream
read_sdc $flat_sdc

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
  # Time against the lane trees alone
  # The top clock net has no buffers yet and loads all registers. Each lane tree is started at
  # its clock pin with no wire delay and about the slew that the lane constraints give it (a
  # BUFx4 on the pin). The other registers are taken at the mean arrival of the lane flops, as a
  # balanced top tree would give.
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

  # Average the lane flop clock arrival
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

# List the nets in a SPEF file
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

# List nets of one level missing from the SPEF
# Only nets that join two pins or more are listed. A lane port counts as a pin of the net on it.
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

# Check SPEF coverage by net name
# The annotation report below misses a net whose top part is absent while its lane part was
# read, and the files are therefore checked by name first. The lanes share one netlist and
# one SPEF, and the first lane stands for all of them.
set missing [unextracted_nets [get_full_name [lindex $lanes 0]] [spef_nets $::env(LANE_SPEF)]]
if {$top_spef ne ""} {
  lappend missing {*}[unextracted_nets "" [spef_nets $top_spef]]
}
puts "flat: [llength $missing] nets are missing from their SPEF[expr {[llength $missing] ? ", such as [lindex $missing 0]" : ""}]"

# Check loaded drivers for parasitics
# Without the top SPEF, only nets that stay inside a lane are checked.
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
  # Skip pins of the driving cell
  # The fanout walk enters that cell through internal arcs such as CON to SN.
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
# Paths from the top ports into a lane count as spine to lane paths.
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

# Report each lane port group
# The slack of a group is the worst over its pins in all lanes. Pins in no group are listed
# to avoid a new port going missing from the table unnoticed.
set port_groups {
  reset {rst_n}
  run {run_valid run_data[*] run_first run_last run_root[*] run_height[*] run_free}
  request {req_valid req_node[*] req_slot[*] req_credit}
  return {ret_valid ret_slot[*] ret_error ret_data[*]}
  result {res_valid res_keep[*] res_data[*] res_count[*] res_pending res_grant}
  scan {scan_en scan_in[*] scan_out[*]}
}
set grouped [dict create]
set file [open $reports/groups.tsv w]
foreach {group patterns} $port_groups {
  foreach direction {input output} {
    set pins {}
    foreach lane $lanes {
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet -filter "direction == $direction" [get_full_name $lane]/$pattern]
      }
    }
    if {![llength $pins]} {
      continue
    }
    foreach pin $pins {
      dict set grouped [get_full_name $pin] $group
    }
    set row [list $group $direction [llength $pins]]
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -through $pins] 0]
      if {$path eq ""} {
        lappend row untimed - -
      } else {
        lappend row [format %.1f [get_property $path slack]] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
      }
    }
    puts $file [join [concat $mode $corner $row] \t]
    puts "flat: lane [format %-8s $group] [format %-6s $direction] [llength $pins] pins, setup [lindex $row 3] ps, hold [lindex $row 6] ps"
  }
}
close $file
set ungrouped {}
foreach pin [get_pins -filter "name != clk" [lmap lane $lanes { string cat [get_full_name $lane] /* }]] {
  if {![dict exists $grouped [get_full_name $pin]]} {
    lappend ungrouped [get_full_name $pin]
  }
}
if {[llength $ungrouped]} {
  puts "flat: [llength $ungrouped] lane pins are in no port group, such as [lindex $ungrouped 0]"
}

# Write the session summary
tee -variable worst -quiet {report_worst_slack -max -digits 1}
tee -variable tns -quiet {report_tns -max -digits 1}
tee -variable hold -quiet {report_worst_slack -min -digits 1}
set worst [lindex $worst end]
set tns [lindex $tns end]
set hold [lindex $hold end]
set verdict [expr {$worst >= 0 && $hold >= 0 && ![llength $missing] && ![llength $ungrouped] ? "pass" : "fail"}]
lassign $crossings in_setup in_hold out_setup out_hold
puts "flat: $mode $corner worst slack $worst ps, TNS $tns ps, worst hold $hold ps"
puts "flat: spine to lane setup $in_setup ps, hold $in_hold ps"
puts "flat: lane to spine setup $out_setup ps, hold $out_hold ps"
set parasitics [expr {$top_spef eq "" ? "lanes" : "all"}]
set file [open $reports/summary.tsv w]
puts $file [join [list $mode $corner $worst $tns $hold $in_setup $in_hold $out_setup $out_hold [llength $missing] $parasitics $verdict] \t]
close $file
