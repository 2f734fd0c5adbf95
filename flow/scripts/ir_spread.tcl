# Top IR drop with the lane current spread over its via stacks

# Read the routed top and its supplies
set net_name $::env(IR_NET)
set volts $::env(IR_VOLTS)
set limit $::env(IR_LIMIT_PCT)
set spread [expr {$::env(IR_LANE_MODEL) eq "spread"}]
set out $::env(IR_OUT)
file mkdir $out
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}

# Describe the lane current sinks
# A sink is a cell with one pin on M5, which is placed where a stack lands on a lane pin.
# It is read as LEF ahead of the layout, so that the timing network knows the cell.
set sink_side 0.12
set use [expr {$net_name eq "VSS" ? "GROUND" : "POWER"}]
set stream [open $out/ir_sink.lef w]
puts $stream "VERSION 5.8 ;\nMACRO IR_SINK\n  CLASS CORE ;\n  SIZE $sink_side BY $sink_side ;"
puts $stream "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
puts $stream "        RECT 0 0 $sink_side $sink_side ;\n    END\n  END $net_name\nEND IR_SINK\nEND LIBRARY"
close $stream
read_lef $out/ir_sink.lef
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set net [$block findNet $net_name]
set dbu [$block getDbUnitsPerMicron]

# Set the sheet and cut resistances
# These are the kit values in ohms per square and ohms per cut, as the sign-off IR check uses
# them. The platform LEF gives none for M8 and M9.
set ohms {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $volts
  }
  if {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# Read cell power from the sign-off power report
# The DEF escapes brackets and dollar signs in names, and the report does not.
set scene [sta::cmd_scene]
set watts [dict create]
set stream [open $::env(IR_POWER)]
gets $stream header
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name master internal switching leakage total
  dict set watts $name $total
}
close $stream
set cells 0
set cell_watts 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} {
    continue
  }
  set total [dict get $watts $name]
  dict unset watts $name
  if {[[$inst getMaster] getName] eq $::env(IR_LANE_MASTER)} {
    continue
  }
  psm::set_inst_power $inst $scene $total
  incr cells
  set cell_watts [expr {$cell_watts + $total}]
}
# Fail only on missing cells with power
# Fill draws nothing, and report cells without power may be absent from the DEF.
set missing [dict filter $watts script {name total} {expr {$total > 0}}]
if {[dict size $missing] > 0} {
  error "ir spread: [dict size $missing] cells with power in the report are not in $::env(IR_DEF), such as [lindex [dict keys $missing] 0]"
}
if {[dict size $watts] > 0} {
  puts "ir spread: [dict size $watts] cells of the report without power are not in $::env(IR_DEF)"
}
puts [format "ir spread: %d cells at %.3f mW from %s" $cells [expr {$cell_watts * 1e3}] $::env(IR_POWER)]

# Find the stacks that land on the lane pins
# The lowest via of a stack joins M5 to M6 inside the lane outline.
set m5 [$tech findLayer M5]
set lane_watts [expr {$::env(IR_LANE_MW) * 1e-3}]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(IR_LANE_MASTER)} {
    lappend lanes $inst
  }
}
if {[llength $lanes] == 0} {
  error "ir spread: no instance of $::env(IR_LANE_MASTER)"
}
set landings [dict create]
foreach lane $lanes {
  dict set landings [$lane getName] {}
}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      continue
    }
    set via [$box getBlockVia]
    if {$via eq "NULL" || [$via getBottomLayer] ne $m5} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach lane $lanes {
      set outline [$lane getBBox]
      if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
        dict lappend landings [$lane getName] [list $x $y]
        break
      }
    }
  }
}

# Draw the lane current at the stack landings
# Each sink takes an equal part of the lane power. The lane itself then draws nothing, and
# its pins only carry the current along.
set sink [$db findMaster IR_SINK]
set sink_side [expr {round($sink_side * $dbu)}]
set sinks 0
foreach lane $lanes {
  set name [$lane getName]
  set points [dict get $landings $name]
  if {[llength $points] == 0} {
    error "ir spread: no stack of $net_name lands on $name"
  }
  if {$spread} {
    psm::set_inst_power $lane $scene 0.0
    set share [expr {$lane_watts / [llength $points]}]
    foreach point $points {
      lassign $point x y
      set inst [odb::dbInst_create $block $sink ir_sink_$sinks]
      $inst setOrigin [expr {$x - $sink_side / 2}] [expr {$y - $sink_side / 2}]
      $inst setPlacementStatus FIRM
      [$inst findITerm $net_name] connect $net
      psm::set_inst_power $inst $scene $share
      incr sinks
    }
  } else {
    psm::set_inst_power $lane $scene $lane_watts
  }
  puts [format "ir spread: %s draws %.2f mW over %d stacks of %s" $name [expr {$lane_watts * 1e3}] \
    [llength $points] $net_name]
}

# Feed the net at the bumps
# Each feed point becomes a 1.6 um square on its layer, and the existing net pins become wires.
set stream [open $::env(IR_SOURCES)]
set text [read $stream]
close $stream
if {![regexp "sources\\.$net_name = \\\[(.*?)\n\\\]" $text -> table]} {
  error "ir spread: $::env(IR_SOURCES) has no sources for $net_name"
}
set feeds [regexp -all -inline {\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)\]} $table]
set half [expr {round(0.8 * $dbu)}]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach bpin [$port getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $bpin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ir_source]
}
set bpin [odb::dbBPin_create $port]
set count 0
foreach {all layer x y} $feeds {
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
    [expr {$x + $half}] [expr {$y + $half}]
  incr count
}
$bpin setPlacementStatus FIRM
if {$count == 0} {
  error "ir spread: no feed point of $net_name in $::env(IR_SOURCES)"
}
puts "ir spread: $net_name fed at $count points from $::env(IR_SOURCES)"

# Solve the grid
analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv -enable_em \
  -em_outfile $out/$net_name.current.csv

# Report the worst drop by kind of load
set stream [open $out/$net_name.voltage.csv]
gets $stream header
set worst [dict create sinks {0.0 none} cells {0.0 none}]
while {[gets $stream line] >= 0} {
  lassign [split $line ,] name terminal layer x y voltage
  set drop [expr {$net_name eq "VSS" ? $voltage : $volts - $voltage}]
  set kind [expr {[string match ir_sink_* $name] ? "sinks" : "cells"}]
  if {$drop > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $drop "$name at ($x, $y)"]
  }
}
close $stream
set total 0.0
dict for {kind value} $worst {
  lassign $value drop where
  puts [format "ir spread: %s worst at %s: %.3f mV, %.3f%%" $kind $where [expr {$drop * 1e3}] \
    [expr {100 * $drop / $volts}]]
  set total [expr {max($total, $drop)}]
}
set percent [expr {100 * $total / $volts}]
set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
puts [format "ir spread: %s drop %.3f%% (%.3f mV), lanes %s, limit %g%%: %s" $net_name $percent \
  [expr {$total * 1e3}] $::env(IR_LANE_MODEL) $limit $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
