# Scan chain stitch

# Give a port a new net if it has none
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Give an output pin a new net if it has none
proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove a net left without a load, with the buffers and ties that drove only it
proc remove_dead_drivers {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set next "NULL"
    if {$driver ne {}} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
      puts "scan stitch: removing [$driver getName] ([[$driver getMaster] getName]), which drove nothing"
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Find the clock port that drives a flop, through clock gates and buffers
proc flop_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [$driver findITerm A]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  error "scan stitch: no clock port found for [$inst getName]"
}

# Stitch the scan flops into one chain per port pair, by location
# The flops are cut into vertical strips of equal count. Each chain climbs the west half of its
# strip and comes down the east half in bands, which puts both of its ends near the south edge.
# With a clock port given, only the flops of that clock join these chains.
proc stitch_scan_chains {in_ports out_ports exclude_patterns {clock_port ""} {band_height 5.4}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set band [expr {round($band_height * $dbu)}]

  # Collect the scan flops with their places
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
      continue
    }
    set excluded 0
    foreach pattern $exclude_patterns {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {$excluded} {
      continue
    }
    if {$clock_port ne "" && [flop_clock_port $inst] ne $clock_port} {
      continue
    }
    if {![$inst isPlaced]} {
      error "scan stitch: [$inst getName] is not placed"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set chain_count [llength $in_ports]
  if {[llength $out_ports] != $chain_count || [llength $flops] < $chain_count} {
    error "scan stitch: [llength $flops] flops for $chain_count chains"
  }

  # Cut the flops into strips
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip [lrange $flops $first $last]

    # Order the strip up the west half and down the east half
    set half [expr {[llength $strip] / 2}]
    set order {}
    foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {up down} {
      set keyed {}
      foreach flop $part {
        lassign $flop x y inst
        set row [expr {$y / $band}]
        if {$row % 2 == 0} {
          lappend keyed [list $row $x $inst]
        } else {
          lappend keyed [list $row [expr {-$x}] $inst]
        }
      }
      set keyed [lsort -integer -index 1 $keyed]
      if {$direction eq "up"} {
        set keyed [lsort -integer -index 0 -increasing $keyed]
      } else {
        set keyed [lsort -integer -index 0 -decreasing $keyed]
      }
      foreach entry $keyed {
        lappend order [lindex $entry 2]
      }
    }

    # Connect the chain from its input port to its output port
    set previous [scan_port_net [lindex $in_ports $chain]]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [scan_output_net $inst QN]
    }
    set out_term [$block findBTerm [lindex $out_ports $chain]]
    if {$out_term eq "NULL"} {
      error "scan stitch: no port [lindex $out_ports $chain]"
    }
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    if {$old_net ne "NULL"} {
      remove_dead_drivers $old_net
    }
    puts "scan stitch: chain $chain from [lindex $in_ports $chain] to [lindex $out_ports $chain], [llength $order] flops"
  }
}
