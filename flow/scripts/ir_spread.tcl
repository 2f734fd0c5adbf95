# Top IR drop with the lane current drawn at its landings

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
proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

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

# Read the lane's landing currents
# Each line gives a contracted landing in lane coordinates and the current that the lane's own
# IR run puts through it.
set landing_amps {}
set total_amps 0.0
set stream [open $::env(IR_LANDINGS)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string match "x_um*" $line]} {
    continue
  }
  lassign [split $line ,] x y amps
  lappend landing_amps [list $x $y $amps]
  set total_amps [expr {$total_amps + $amps}]
}
close $stream
if {[llength $landing_amps] == 0 || $total_amps <= 0} {
  error "ir spread: no landing currents in $::env(IR_LANDINGS)"
}
puts [format "ir spread: %d landings of %s carry %.2f mA in the lane's run, from %s" \
  [llength $landing_amps] $net_name [expr {$total_amps * 1e3}] $::env(IR_LANDINGS)]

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
set stacks [dict create]
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      continue
    }
    set via [$box getBlockVia]
    if {$via eq "NULL" || [$via getBottomLayer] ne $m5} {
      continue
    }
    dict set stacks "[expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}]" 1
  }
}

# Draw the lane current at the landings
# Each sink takes the part of the lane power that its landing carries in the lane's own run.
# The lane itself then draws nothing, and its pins only carry the current along. A contracted
# landing without a stack fails the check, since its current has no way up.
set sink [$db findMaster IR_SINK]
set sink_side [expr {round($sink_side * $dbu)}]
set sinks 0
set missing {}
foreach lane $lanes {
  set name [$lane getName]
  set outline [$lane getBBox]
  set orient [$lane getOrient]
  if {$spread} {
    psm::set_inst_power $lane $scene 0.0
  } else {
    psm::set_inst_power $lane $scene $lane_watts
  }
  foreach landing $landing_amps {
    lassign $landing x y amps
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set x [expr {$orient in {MY R180} ? [$outline xMax] - $x : [$outline xMin] + $x}]
    set y [expr {$orient in {MX R180} ? [$outline yMax] - $y : [$outline yMin] + $y}]
    if {![dict exists $stacks "$x,$y"]} {
      lappend missing "$name ([microns $x], [microns $y])"
      continue
    }
    if {!$spread} {
      continue
    }
    set inst [odb::dbInst_create $block $sink ir_sink_$sinks]
    $inst setOrigin [expr {$x - $sink_side / 2}] [expr {$y - $sink_side / 2}]
    $inst setPlacementStatus FIRM
    [$inst findITerm $net_name] connect $net
    psm::set_inst_power $inst $scene [expr {$lane_watts * $amps / $total_amps}]
    incr sinks
  }
  puts [format "ir spread: %s draws %.2f mW at %d landings of %s" $name [expr {$lane_watts * 1e3}] \
    [llength $landing_amps] $net_name]
}
if {[llength $missing] > 0} {
  puts "ir spread: $net_name [llength $missing] contracted landings without a stack, such as [lrange $missing 0 2]"
  puts "ir spread: $net_name drop not judged, lanes $::env(IR_LANE_MODEL), limit $limit%: FAIL"
  exit 1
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
