# Boxes of the spare cells and their tie wires

# Each line is one box in um: every spare cell's outline and every wire and via of a spare net.
read_db $::env(SHAPES_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(SHAPES_OUT) w]
proc put_box {out box units} {
  puts $out [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

# Write the cell outlines
set cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    put_box $out [$inst getBBox] $units
    incr cells
  }
}

# Write the wires and vias of the spare nets
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {![string match spare_* [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    puts $out [format "%.3f %.3f %.3f %.3f" [expr {[$shape xMin] / $units}] [expr {[$shape yMin] / $units}] \
      [expr {[$shape xMax] / $units}] [expr {[$shape yMax] / $units}]]
    incr shapes
  }
}
close $out
puts "spare shapes: $cells cells and $shapes wire and via shapes"
