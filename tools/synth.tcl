# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)
puts "synthesis: $top into $out"

# Read the slow corner, LVT first so that it sets the units, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $::env(SYNTH_WIRE_RC)

# Bar weak cells, flops without a scan twin and scan flops
# Scan flops go in after the floorplan.
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL* SDF*}
if {!$::env(SYNTH_RESET_FLOPS)} {
  lappend barred DFFASRHQN*
}
set_dont_use $barred

# Read the design
set options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# Keep RTL register names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build, with the inner stages that guide the equivalence check
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

# Count cells by threshold voltage
set total 0
set slvt 0
set flops {}
set reset_flops {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro] || [get_property $cell is_hierarchical]} continue
  incr total
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    lappend flops $cell
  }
  if {[string match DFFASRHQN* $master]} {
    lappend reset_flops $cell
  }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
puts [format "synthesis: %d cells, %d SLVT (%.1f%%), %d flops" $total $slvt $share [llength $flops]]
set counts [open $out/counts.txt w]
puts $counts [format "cells %d\nslvt %d\nslvt_pct %.1f\nflops %d" $total $slvt $share [llength $flops]]
close $counts

# Fail on more SLVT than the mix allows
set failures {}
if {$share > $::env(SYNTH_SLVT_MAX_PCT)} {
  lappend failures [format "SLVT share %.1f%% over %s%%" $share $::env(SYNTH_SLVT_MAX_PCT)]
}

# Check that each flop has a scan twin
foreach cell $flops {
  set master [get_property $cell ref_name]
  if {![regexp {^(DFFHQNx[123]|DFFLQNx[123]|DFFASRHQNx1)_} $master]} {
    lappend failures "[get_full_name $cell] is a $master, which has no scan twin"
  }
}

# Allow flops with an asynchronous reset only where pins alone drive that reset
# These are the reset synchronizers, which stay out of the scan chains.
foreach cell $reset_flops {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_name $pin] ni {RESETN SETN}} continue
    foreach start [get_fanin -to $pin -startpoints_only] {
      set name [get_full_name $start]
      if {[get_property $start is_port] && $name in $::env(SYNTH_RESET_PORTS)} continue
      if {[string match TIEHI* [get_property [$start instance] ref_name]]} continue
      lappend failures "[get_full_name $cell] has [get_name $pin] from $name, not from a reset pin"
    }
  }
}

foreach failure $failures {
  puts "synthesis: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "synthesis: done"
