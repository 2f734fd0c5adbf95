# Spare groups in a database copy

# Check the settings
foreach name {SPARES_IN SPARES_OUT SPARES_CASE} {
  if {![info exists ::env($name)]} {
    error "add_spares: set $name"
  }
}
set case $::env(SPARES_CASE)
if {$case ni {unused unclocked floating}} {
  error "add_spares: no case $case"
}
if {[file normalize $::env(SPARES_IN)] eq [file normalize $::env(SPARES_OUT)]} {
  error "add_spares: SPARES_OUT must not be the input database"
}

# Read the start
read_db $::env(SPARES_IN)
set block [ord::get_db_block]

# Cells of one group and the tie of their inputs
set group_cells {
  sdfh SDFHx1 zero
  sdfh SDFHx1 zero
  nand2 NAND2xp5 one
  nor2 NOR2xp33 zero
  inv INVx1 zero
  inv INVx1 zero
  ao21 AO21x1 one
  oa21 OA21x2 zero
  xor2 XOR2xp5 zero
  buf BUFx2 one
  leaf BUFx12f one
  hold HB1xp67 one
  hold HB1xp67 one
}
set flavor _ASAP7_75t_L
set group_count 2

# Number the new groups after the ones already there
set last -1
foreach inst [$block getInsts] {
  if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> number]} {
    set last [expr {max($last, [scan $number %d])}]
  }
}

# Put the groups at the core centre
# They overlap, since only their connections matter to the clock scripts.
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]

# Create one placed cell
proc add_cell {block master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "add_spares: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $::x $::y
  $inst setPlacementStatus PLACED
  return $inst
}

# Add the groups, every input on its tie net and every output open
set groups {}
for {set number [expr {$last + 1}]} {$number <= $last + $group_count} {incr number} {
  set group [format spare_g%02d $number]
  lappend groups $group
  set ties [dict create one [odb::dbNet_create $block ${group}_one] zero [odb::dbNet_create $block ${group}_zero]]
  [[add_cell $block TIEHIx1$flavor ${group}_tiehi] findITerm H] connect [dict get $ties one]
  [[add_cell $block TIELOx1$flavor ${group}_tielo] findITerm L] connect [dict get $ties zero]
  set index {}
  foreach {kind master tie} $group_cells {
    if {$kind eq "leaf"} {
      set name ${group}_leaf
    } else {
      set name ${group}_${kind}_[expr {[dict exists $index $kind] ? [dict get $index $kind] : 0}]
      dict incr index $kind
    }
    set inst [add_cell $block $master$flavor $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        $iterm connect [dict get $ties $tie]
      }
    }
  }
}
puts "add_spares: [llength $groups] groups of [expr {[llength $group_cells] / 3 + 2}] unused cells,\
  [lindex $groups 0] to [lindex $groups end]"

# Put the first spare flop in use on the D net of a plain scan flop
if {$case eq "unclocked"} {
  set source ""
  foreach inst [$block getInsts] {
    set pin [$inst findITerm D]
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] &&
        $pin ne "NULL" && [$pin getNet] ne "NULL"} {
      set source $inst
      break
    }
  }
  if {$source eq ""} {
    error "add_spares: no plain scan flop with a D net"
  }
  set net [[$source findITerm D] getNet]
  set spare [$block findInst [lindex $groups 0]_sdfh_0]
  [$spare findITerm D] connect $net
  puts "add_spares: [$spare getName] put in use on net [$net getName], the D net of [$source getName],\
    with CLK left on [[[$spare findITerm CLK] getNet] getName]"
}

# Leave one input of a spare gate open
if {$case eq "floating"} {
  set spare [$block findInst [lindex $groups 0]_nand2_0]
  [$spare findITerm B] disconnect
  puts "add_spares: [$spare getName] with A tied and B open"
}

# Write the copy
write_db $::env(SPARES_OUT)
puts "add_spares: wrote $::env(SPARES_OUT)"
