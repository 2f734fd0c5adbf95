# Clock tap arrivals of the top

# Get the core clock rise arrival at a pin
# The early and late arrivals are returned, or an empty list for a pin without one.
proc tap_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

# Average the early and late arrival
# The midpoint leaves out on-chip variation.
proc tap_middle {arrival} {
  return [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
}

# Find the taps of the tree
# The nets that drive the lane clock pins form the last level of the tree. Their loads are the
# lane pins and the spine tap buffers. A spine tap is the output of its buffer, where the spine
# tree starts in the same way as a lane tree starts at its clock pin.
proc clock_taps {} {
  set lanes {}
  set spine {}
  set nets {}
  foreach cell [get_cells -filter "is_hierarchical == false" *] {
    if {![[[ord::get_db_block] findInst [get_full_name $cell]] isBlock]} {
      continue
    }
    set pin [get_pins -of_objects $cell -filter "is_clock == true && direction == input"]
    foreach net [get_nets -of_objects $pin] {
      dict set nets [get_full_name $net] $net
    }
  }
  foreach net [dict values $nets] {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[[[ord::get_db_block] findInst [get_full_name $cell]] isBlock]} {
        lappend lanes $pin
      } else {
        lappend spine [get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  return [concat [sort_by_name $lanes] [sort_by_name $spine]]
}

# Sort pins by name
proc sort_by_name {pins} {
  set named {}
  foreach pin $pins {
    lappend named [list [get_full_name $pin] $pin]
  }
  return [lmap item [lsort -dictionary -index 0 $named] {lindex $item 1}]
}

# Find the sinks below a tap
# The sinks are register clock pins and lane clock pins. The clock fanout is followed through
# buffers and clock gates to its endpoints.
proc tap_sinks {tap} {
  set sinks {}
  foreach end [get_fanout -from $tap -endpoints_only] {
    if {[get_property $end is_register_clock] ||
        [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $end]]] isBlock]} {
      lappend sinks $end
    }
  }
  return $sinks
}

# Look up the lane clock tree delay in the lane view
# The view gives the delay from the clock pin to the latest sink (max_clock_tree_path) and the
# earliest sink (min_clock_tree_path) against the slew at the pin. Rising edges are read.
proc lane_tree_delay {liberty pin_name type slew} {
  global lane_tree_tables
  if {![info exists lane_tree_tables($liberty,$pin_name,$type)]} {
    set file [open $liberty]
    set text [read $file]
    close $file
    set pin_pattern [string map [list PIN $pin_name] {pin\("?PIN"?\) \{}]
    set arc_pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)}]
    if {![regexp -indices $pin_pattern $text start] ||
        ![regexp $arc_pattern [string range $text [lindex $start 1] end] -> template values]} {
      error "no $type at pin $pin_name in $liberty"
    }
    set template_pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([^"]*)"\)}]
    if {![regexp $template_pattern $text -> index]} {
      error "no template $template in $liberty"
    }
    set lane_tree_tables($liberty,$pin_name,$type) [list [split $index ,] [split $values ,]]
  }
  lassign $lane_tree_tables($liberty,$pin_name,$type) slews delays
  set i 0
  while {$i < [llength $slews] - 2 && $slew > [lindex $slews [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $slews $i [expr {$i + 1}]] x1 x2
  lassign [lrange $delays $i [expr {$i + 1}]] y1 y2
  return [expr {$y1 + ($y2 - $y1) * ($slew - $x1) / ($x2 - $x1)}]
}

# Average the early and late rise slew at a pin
proc tap_rise_slew {pin corner} {
  with_output_to_variable text {report_slews -scenes $corner -digits 3 $pin}
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no slew at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Estimate the upper tree nets with their routing rules
# Parasitic estimation takes the wider wires of a net from its non-default rule and its layers
# from keep_net_layers. It does so only for rules made in the session, and the database does not
# store the layers. Each net from the clock port down to the lane pins that carries a rule is
# given a copy of the rule made here, with the layers that the rule widens.
proc price_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set queue {}
  foreach tap [clock_taps] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $tap]]]
    if {[$inst isBlock]} {
      lappend queue [$inst findITerm [get_property $tap lib_pin_name]]
    }
  }
  while {[llength $queue] > 0} {
    set iterm [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set net [$iterm getNet]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend queue $input
          }
        }
      }
    }
  }
  set copies {}
  dict for {name net} $nets {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      continue
    }
    set rule_name [$rule getName]
    if {![dict exists $copies $rule_name]} {
      set widths {}
      set spacings {}
      set layers {}
      foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        if {[$layer_rule getWidth] > [$layer getWidth]} {
          lappend widths [$layer getName] [ord::dbu_to_microns [$layer_rule getWidth]]
          lappend spacings [$layer getName] [ord::dbu_to_microns [$layer_rule getSpacing]]
          lappend layers [$layer getName]
        }
      }
      create_ndr -name ${rule_name}_priced -width $widths -spacing $spacings
      dict set copies $rule_name [lindex $layers 0]-[lindex $layers end]
    }
    assign_ndr -ndr ${rule_name}_priced -net $name
    keep_net_layers [dict get $copies $rule_name] [get_nets $name]
  }
}

# Measure a saved top database in a standalone run
if {[info exists ::env(TAP_DB)]} {
  source $::env(FLOW_ROOT)/common/platform.tcl
  source $::env(FLOW_ROOT)/top/settings.tcl
  set_thread_count $thread_count

  # Load the slow and fast corners with the lane views
  set lane_views [dict create slow $::env(LANE_SLOW_LIB) fast $::env(LANE_FAST_LIB)]
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [concat [liberty_files $corner] [dict get $lane_views $corner]] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(TAP_DB)
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_layer_parasitics
  if {[info exists ::env(TAP_SPEF)] && $::env(TAP_SPEF) ne ""} {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(TAP_SPEF)
    }
    set parasitics "from $::env(TAP_SPEF)"
  } else {
    price_tree_nets
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  set tap_limit [expr {[info exists ::env(TAP_LIMIT)] ? $::env(TAP_LIMIT) : 20.0}]
  set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 595.0}]
  set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 100.0}]
  set block [ord::get_db_block]
  set lines {}
  set passed 1
  puts "taps: $::env(TAP_DB), wires $parasitics"

  # Measure each tap and the sinks below it
  # Lane registers are taken at the lane clock pin arrival plus the view delay to the latest sink.
  set taps [clock_taps]
  set corners {slow fast}
  array set corner_name {slow SS fast FF}
  foreach tap $taps {
    set name [get_full_name $tap]
    set lane [[$block findInst [get_full_name [get_cells -of_objects $tap]]] isBlock]
    foreach corner $corners {
      set arrival [tap_arrival $tap $corner]
      set at($name,$corner) [tap_middle $arrival]
      if {$lane} {
        set delay [lane_tree_delay [dict get $lane_views $corner] [get_property $tap lib_pin_name] \
          max_clock_tree_path [tap_rise_slew $tap $corner]]
        set first($name,$corner) [expr {$at($name,$corner) + $delay}]
        set last($name,$corner) $first($name,$corner)
        set late($name,$corner) [expr {[lindex $arrival 1] + 1.05 * $delay}]
        set worst($name,$corner) "inside $name"
        set count($name) lane
        continue
      }
      set sinks [tap_sinks $tap]
      set count($name) [llength $sinks]
      set first($name,$corner) Inf
      set last($name,$corner) -Inf
      set late($name,$corner) -Inf
      foreach sink $sinks {
        set sink_arrival [tap_arrival $sink $corner]
        set middle [tap_middle $sink_arrival]
        set first($name,$corner) [expr {min($first($name,$corner), $middle)}]
        set last($name,$corner) [expr {max($last($name,$corner), $middle)}]
        if {[lindex $sink_arrival 1] > $late($name,$corner)} {
          set late($name,$corner) [lindex $sink_arrival 1]
          set worst($name,$corner) [get_full_name $sink]
        }
      }
    }
  }

  # Print the tap arrivals
  # Arrivals are midway between the early and the late edge. The spread of a tap is its
  # distance from the earliest tap at the same corner, taking the larger of the two corners.
  lappend lines [format "%-22s %10s %10s %12s" tap "SS (ps)" "FF (ps)" "spread (ps)"]
  foreach corner $corners {
    set earliest($corner) [tcl::mathfunc::min {*}[lmap tap $taps {set at([get_full_name $tap],$corner)}]]
    set latest($corner) [tcl::mathfunc::max {*}[lmap tap $taps {set at([get_full_name $tap],$corner)}]]
  }
  foreach tap $taps {
    set name [get_full_name $tap]
    set spread [expr {max($at($name,slow) - $earliest(slow), $at($name,fast) - $earliest(fast))}]
    lappend lines [format "%-22s %10.1f %10.1f %12.1f" $name $at($name,slow) $at($name,fast) $spread]
  }
  foreach corner $corners {
    set spread [expr {$latest($corner) - $earliest($corner)}]
    set verdict [expr {$spread <= $tap_limit ? "PASS" : "FAIL"}]
    set passed [expr {$passed && $verdict eq "PASS"}]
    lappend lines [format "taps %s: spread %.1f ps, limit %g ps: %s" $corner_name($corner) $spread $tap_limit $verdict]
  }

  # Print insertion and skew per tap
  lappend lines ""
  lappend lines [format "%-22s %6s %14s %10s %14s %10s" tap sinks "SS insertion" "SS skew" "FF insertion" "FF skew"]
  foreach tap $taps {
    set name [get_full_name $tap]
    set row [format "%-22s %6s" $name $count($name)]
    foreach corner $corners {
      set skew [expr {$count($name) eq "lane" ? "-" : [format %.1f [expr {$last($name,$corner) - $first($name,$corner)}]]}]
      append row [format " %14.1f %10s" $last($name,$corner) $skew]
    }
    lappend lines $row
  }

  # Check insertion and skew over the clock
  # Insertion is judged on the late edge with the 5% derate. Skew is judged midway between the
  # edges.
  foreach corner $corners {
    set names [lmap tap $taps {get_full_name $tap}]
    set top [lindex [lsort -real -decreasing -stride 2 -index 1 \
      [concat {*}[lmap name $names {list $name $late($name,$corner)}]]] 0]
    set insertion $late($top,$corner)
    set verdict [expr {$insertion <= $insertion_limit ? "PASS" : "FAIL"}]
    set passed [expr {$passed && $verdict eq "PASS"}]
    lappend lines [format "insertion %s: %.1f ps late at %s, limit %g ps: %s" \
      $corner_name($corner) $insertion $worst($top,$corner) $insertion_limit $verdict]
    set skew [expr {[tcl::mathfunc::max {*}[lmap name $names {set last($name,$corner)}]] -
                    [tcl::mathfunc::min {*}[lmap name $names {set first($name,$corner)}]]}]
    set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
    set passed [expr {$passed && $verdict eq "PASS"}]
    lappend lines [format "skew %s: %.1f ps, limit %g ps: %s" $corner_name($corner) $skew $skew_limit $verdict]
  }
  foreach line $lines {
    puts $line
  }
  if {[info exists ::env(TAP_REPORT)]} {
    set file [open $::env(TAP_REPORT) w]
    set wires [expr {[string match from* $parasitics] ? "extracted ([file tail $::env(TAP_SPEF)])" : $parasitics}]
    puts $file "Written by flow/scripts/tap_arrivals.tcl from [file tail $::env(TAP_DB)], wires $wires; do not edit"
    puts $file "Arrivals from the clock pin in ps, midway between the early and the late edge, 5% OCV"
    puts $file ""
    puts $file [join $lines \n]
    close $file
  }
  if {!$passed} {
    puts "taps: FAIL"
    exit 1
  }
  puts "taps: PASS"
}
