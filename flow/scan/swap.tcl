# Scan flop swap

# Replace each plain flop by its scan twin, with SE on the enable port and SI left open
# The kit scan flops have extra pins, and the master cannot be swapped in place. Each flop
# is rebuilt under the same name, at the same place, on the same nets.
proc swap_scan_flops {enable_port exclude_patterns} {
  global scan_twin
  set db [ord::get_db]
  set block [ord::get_db_block]

  set enable_term [$block findBTerm $enable_port]
  if {$enable_term eq "NULL"} {
    error "scan swap: no port $enable_port"
  }
  set enable_net [$enable_term getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $enable_port]
    $enable_term connect $enable_net
  }

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*)(_ASAP7_75t_[A-Z]+)$} $master_name -> base flavor]} {
      continue
    }
    # Leave scan flops and clock gates, which already have a test enable
    if {![info exists scan_twin($base)]} {
      if {[[$inst getMaster] isSequential] && [[$inst getMaster] findMTerm SE] eq "NULL"} {
        error "scan swap: $master_name ([$inst getName]) has no scan twin"
      }
      continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $exclude_patterns {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {$excluded} {
      incr kept
      continue
    }

    # Record the flop nets and place
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orientation [$inst getOrient]

    # Rebuild it as the twin
    set twin [$db findMaster $scan_twin($base)$flavor]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $inst setOrient $orientation
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan swap: $swapped flops swapped, $kept kept"
  return $swapped
}
