# VERSION in metal on the spare cells

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl
set_thread_count 8
set stage_label version

# Load the slow and fast corners
define_corners slow fast
foreach corner {slow fast} lane_lib [list $::env(LANE_SLOW_LIB) $::env(LANE_FAST_LIB)] {
  foreach lib [concat [liberty_files $corner] $lane_lib] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/11_spares.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_layer_parasitics
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
source $::env(FLOW_ROOT)/common/held_routing.tcl

# Release value, MAJOR in bits 15 to 8 and MINOR in bits 7 to 0
set version_value 0x0104
set version_address 0x0018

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
puts "version: start with [dict size $start_cells] cells"

# Open the incremental global route before the netlist changes
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental

# Find objects of the spared top
proc find_inst {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "version: [llength $found] instances match $pattern"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "version: [$inst getName]/$pin is not connected"
  }
  return $net
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Collect a net and its copies behind buffers
proc buffered_copies {net} {
  set copies [list $net]
  set index 0
  while {$index < [llength $copies]} {
    set current [lindex $copies $index]
    incr index
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $copies} {
          lappend copies [$output getNet]
        }
      }
    }
  }
  return $copies
}

# Take a signal from the copy behind buffers whose driver is nearest a point
# The port and register nets reach far, and a load on the nearest copy keeps the new wire short.
proc nearest_copy {net point} {
  set copies [buffered_copies $net]
  set best $net
  set best_length ""
  foreach copy $copies {
    set driver [$copy getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$copy getBTerms] {
        set length [distance [list [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]] $point]
      }
    } else {
      set length [distance [centre [$driver getInst]] $point]
    }
    if {$best_length eq "" || $length < $best_length} {
      set best $copy
      set best_length $length
    }
  }
  return $best
}
proc port_signal {name point} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "version: no port net $name"
  }
  return [nearest_copy [$bterm getNet] $point]
}

# Collect the unused spares of the register-port groups
proc unused {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_one [$net getName]]
        && ![string match spare_*_zero [$net getName]])} {
      return 0
    }
  }
  return 1
}
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_p[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> group kind] && [unused $inst]} {
    dict lappend spares $kind $inst
  }
}
dict for {kind list} $spares {
  puts "version: [llength $list] unused $kind spares by the read-data registers"
}

# Take the unused spare of a kind nearest a point
proc take {kind point} {
  global spares
  set best ""
  foreach inst [dict get $spares $kind] {
    set length [distance [centre $inst] $point]
    if {$best eq "" || $length < [lindex $best 1]} {
      set best [list $inst $length]
    }
  }
  if {$best eq ""} {
    error "version: no unused $kind spare left"
  }
  set inst [lindex $best 0]
  dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $inst]
  return $inst
}

# Connect a spare gate's pins, then its output to a new net
proc wire_gate {inst inputs output_name} {
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  set net [odb::dbNet_create [ord::get_db_block] $output_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $net
}

# Find the read-data registers and the sources of the select
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {u_regs\.reg_rdata\\?\[([0-9]+)\\?\]} [$inst getName] -> bit] && [[$inst getMaster] isSequential]} {
    dict set registers $bit $inst
  }
}
set rdata {}
set x 0
set y 0
for {set bit 0} {$bit < 16} {incr bit} {
  if {![dict exists $registers $bit]} {
    error "version: no read-data register for bit $bit"
  }
  set inst [dict get $registers $bit]
  lappend rdata $inst
  lassign [centre $inst] px py
  incr x $px
  incr y $py
}
set middle [list [expr {$x / 16}] [expr {$y / 16}]]
set ack_inst [find_inst *u_regs.ack_q*]
set reset_inst [find_inst *u_reg_reset.steady_n*]

# Find the register reset as the registers see it
# Test mode holds the synchronized reset released (rst_sync_n is steady_n or test_mode), and
# synthesis made its asserted state an AND of the QN of steady_n and the inverted test_mode.
# Such a gate's output is the term, since steady_n alone misses test mode.
proc reset_term {reset_inst} {
  set test_copies [buffered_copies [[[ord::get_db_block] findBTerm test_mode] getNet]]
  set found {}
  foreach copy [buffered_copies [pin_net $reset_inst QN]] {
    foreach iterm [$copy getITerms] {
      set gate [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^AND2} [[$gate getMaster] getName]]} {
        continue
      }
      foreach other [$gate getITerms] {
        if {![$other isInputSignal] || [$other getNet] eq "NULL" || [$other getNet] eq $copy} {
          continue
        }
        set driver [[$other getNet] getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^INV} [[[$driver getInst] getMaster] getName]]} {
          continue
        }
        set inverted [[[$driver getInst] findITerm A] getNet]
        if {$inverted in $test_copies} {
          lappend found [pin_net $gate Y]
        }
      }
    }
  }
  if {$found eq ""} {
    error "version: no gate joins steady_n and test_mode into the register reset"
  }
  return $found
}

# Take the copy nearest the read-data registers, since every such gate computes the same term
set reset_net ""
foreach net [reset_term $reset_inst] {
  set length [distance [centre [[$net getFirstOutput] getInst]] $middle]
  if {$reset_net eq "" || $length < $reset_length} {
    set reset_net $net
    set reset_length $length
  }
}
puts "version: register reset taken from [$reset_net getName], asserted when steady_n and test_mode are low"

# Decode the address and qualify it
# The select is 1 only for an accepted read of the VERSION address out of reset: reg_req high
# with ack_q low (the flop's QN high), reg_write low, and the register reset released (its
# asserted term low). This is the read-data registers' own load term, taken from its sources. Signals that must be 0 pair into NOR gates and signals that must be 1 into NAND
# gates, and a NAND and NOR tree joins them.
set zero_signals {}
set one_signals {}
for {set bit 0} {$bit < 16} {incr bit} {
  set net [port_signal reg_addr\[$bit\] $middle]
  if {($version_address >> $bit) & 1} {
    lappend one_signals $net
  } else {
    lappend zero_signals $net
  }
}
lappend zero_signals [port_signal reg_write $middle] [nearest_copy $reset_net $middle]
lappend one_signals [port_signal reg_req $middle] [nearest_copy [pin_net $ack_inst QN] $middle]
puts "version: [llength $zero_signals] terms must be 0 and [llength $one_signals] must be 1"
if {[llength $zero_signals] % 2 || [llength $one_signals] % 2} {
  error "version: the decode tree takes its terms in pairs"
}

set term 0
set high {}
foreach {a b} $zero_signals {
  lappend high [wire_gate [take nor2 $middle] [list A $a B $b] version_decode_[incr term]]
}
set low {}
foreach {a b} $one_signals {
  lappend low [wire_gate [take nand2 $middle] [list A $a B $b] version_decode_[incr term]]
}
foreach {a b} $high {
  lappend low [wire_gate [take nand2 $middle] [list A $a B $b] version_decode_[incr term]]
}
set high {}
foreach {a b} $low {
  lappend high [wire_gate [take nor2 $middle] [list A $a B $b] version_decode_[incr term]]
}
if {[llength $high] != 3} {
  error "version: the decode tree has [llength $high] terms at its third level, not 3"
}
set low [list [wire_gate [take nand2 $middle] [list A [lindex $high 0] B [lindex $high 1]] version_decode_[incr term]] \
  [wire_gate [take inv $middle] [list A [lindex $high 2]] version_decode_[incr term]]]
set select [wire_gate [take nor2 $middle] [list A [lindex $low 0] B [lindex $low 1]] version_select]

# Buffer the select, one buffer for each eight terms
set select_copies {}
foreach half {0 1} {
  lappend select_copies [wire_gate [take buf $middle] [list A $select] version_select_$half]
}

# Put each bit's term on the D net of its read-data register
# The AND-OR gate passes the old next state and adds the bit when the select is 1. Its second
# AND input is on a tie of the bit's value, so a later value changes that connection alone.
for {set bit 0} {$bit < 16} {incr bit} {
  set register [lindex $rdata $bit]
  set gate [take ao21 [centre $register]]
  set group [regsub {_ao21_[0-9]+$} [$gate getName] {}]
  set value [expr {($version_value >> $bit) & 1}]
  set tie [$block findNet [expr {$value ? "${group}_one" : "${group}_zero"}]]
  set data [pin_net $register D]
  [$register findITerm D] disconnect
  set output [wire_gate $gate [list A1 [lindex $select_copies [expr {$bit / 8}]] A2 $tie B $data] version_d_$bit]
  [$register findITerm D] connect $output
  puts "version: bit $bit value $value from [$gate getName] into [$register getName]"
}

# Find the nets whose connections changed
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
puts "version: [llength $touched] new and touched nets"

# Route the touched nets with every other net's wires held
set violations [route_nets_held $touched $reports/version_drc.rpt]
puts "version: $violations router DRC markers after routing"
global_connect
drt::check_drc -output_file $reports/version_final_drc.rpt
set violations [drc_count $reports/version_final_drc.rpt]
puts "version: $violations DRC violations"

# Check that no cell was added, removed, moved or resized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
set changed [expr {$changed + [dict size $start_cells] - [llength [$block getInsts]]}]
puts "version: $changed cells added, removed, moved or resized"
if {$changed != 0} {
  error "version: the metal-only stage changed cells"
}

# Write the database, the DEF and the routed netlist
write_db $::env(RESULTS_DIR)/12_version.odb
write_def $::env(RESULTS_DIR)/12_version.def
write_verilog -remove_cells $filler_masters $::env(RESULTS_DIR)/12_version.v

# Report timing on extracted wires at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/12_version.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/12_version.spef
}
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/version_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 1 > $reports/version_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/version_limits.rpt
tee -variable worst -quiet {report_worst_slack -max -digits 1}
tee -variable hold -quiet {report_worst_slack -min -digits 1}
puts "version: worst slack [lindex $worst end] ps, worst hold [lindex $hold end] ps"
