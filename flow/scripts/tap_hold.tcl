# Hold buffers per clock tap and Vt mix of the top

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl
set_thread_count $thread_count

# Load the tap and spare procedures without their measurements
set tap_db $::env(HOLD_DB)
source $::env(FLOW_ROOT)/scripts/tap_arrivals.tcl
set procedures_only 1
source $::env(FLOW_ROOT)/scripts/lane_clock.tcl

# Load the design at the slow corner with the lane view
define_corners slow
foreach lib [concat [liberty_files slow] [list $::env(LANE_SLOW_LIB)]] {
  read_liberty -corner slow $lib
}
read_db $tap_db
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set block [ord::get_db_block]
set hold_limit [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : 10.0}]
puts "hold: $tap_db"

# Sort the spare cells
set spares [spare_states]
set illegal_spares [report_spares $spares hold]

# Map each sink to its tap
# A spine register belongs to the tap whose tree clocks it, and a lane to the tap at its pin.
set taps [clock_taps]
array set sink_tap {}
foreach tap $taps {
  set name [get_full_name $tap]
  set inst [$block findInst [get_full_name [get_cells -of_objects $tap]]]
  if {[$inst isBlock]} {
    set sink_tap([$inst getName]) $name
    continue
  }
  foreach sink [tap_sinks $tap] {
    set sink_tap([[$block findInst [get_full_name [get_cells -of_objects $sink]]] getName]) $name
  }
}

# Measure the top cells
# Cell area counts the standard cells without the lanes, taps, end caps and fill. Unused spares
# are counted apart, and their hold cells count as hold buffers in the figure with spares.
proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}
set cell_area 0.0
set cell_count 0
set slvt_count 0
set spare_area 0.0
set spare_count 0
set spare_slvt_count 0
set spare_hold_area 0.0
set spare_hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} ||
      [$master getName] eq $tap_master || [string match *FILLER* [$master getName]] ||
      [string match *DECAP* [$master getName]]} {
    continue
  }
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set slvt [string match *_SL [$master getName]]
  if {[unused_spare $spares [$inst getName]]} {
    set spare_area [expr {$spare_area + $size}]
    incr spare_count
    incr spare_slvt_count $slvt
    if {[string match HB* [$master getName]]} {
      set spare_hold_area [expr {$spare_hold_area + $size}]
      incr spare_hold_count
    }
    continue
  }
  set cell_area [expr {$cell_area + $size}]
  incr cell_count
  incr slvt_count $slvt
}
set all_area [expr {$cell_area + $spare_area}]
set all_count [expr {$cell_count + $spare_count}]
puts [format "hold: %d cells of %.1f um2 without spares, %d cells of %.1f um2 with %d unused spares" \
  $cell_count $cell_area $all_count $all_area $spare_count]

# Check that each flop among the spares in use has a clock arrival
set unclocked_spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $spares $name] && [lindex [dict get $spares $name] 0] eq "used" &&
      [tap_arrival $pin slow] eq {}} {
    puts "hold: spare in use $name has no clock arrival at [get_full_name $pin]: FAIL"
    incr unclocked_spares
  }
}

# Follow each hold buffer through the cells after it to the first register or lane that it delays
foreach tap $taps {
  set name [get_full_name $tap]
  set count($name) 0
  set area($name) 0.0
}
set count(other) 0
set area(other) 0.0
set total_count 0
set total_area 0.0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  set master [$inst getMaster]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set owner other
  set queue [list $inst]
  set seen {}
  while {[llength $queue] > 0 && $owner eq "other"} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        set next [$load getInst]
        if {![$load isInputSignal] || [dict exists $seen [$next getName]]} {
          continue
        }
        dict set seen [$next getName] 1
        if {[info exists sink_tap([$next getName])]} {
          set owner $sink_tap([$next getName])
          break
        }
        if {![[$next getMaster] isBlock] && [dict size $seen] < 200} {
          lappend queue $next
        }
      }
    }
  }
  incr count($owner)
  set area($owner) [expr {$area($owner) + $size}]
  incr total_count
  set total_area [expr {$total_area + $size}]
}

# Print the table and check the whole top
puts [format "%-22s %8s %10s %9s" tap buffers "area um2" "share %"]
foreach name [concat [lmap tap $taps {get_full_name $tap}] other] {
  puts [format "%-22s %8d %10.1f %9.2f" $name $count($name) $area($name) [expr {100.0 * $area($name) / $cell_area}]]
}
set share [expr {100.0 * $total_area / $cell_area}]
set verdict [expr {$share < $hold_limit ? "PASS" : "FAIL"}]
puts [format "hold buffers: %d cells, %.1f um2, %.2f%% of %.1f um2 of cells, limit under %g%%: %s" \
  $total_count $total_area $share $cell_area $hold_limit $verdict]
set all_hold_area [expr {$total_area + $spare_hold_area}]
set all_share [expr {100.0 * $all_hold_area / $all_area}]
puts [format "hold buffers with spares: %d cells, %.1f um2, %.2f%% of %.1f um2 of cells, limit under %g%%: %s" \
  [expr {$total_count + $spare_hold_count}] $all_hold_area $all_share $all_area $hold_limit \
  [expr {$all_share < $hold_limit ? "PASS" : "FAIL"}]]
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 35.0}]
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
set slvt_verdict [expr {$slvt_share <= $slvt_limit ? "PASS" : "FAIL"}]
puts [format "hold: SLVT %d of %d cells, %.2f%%, limit %g%%: %s" $slvt_count $cell_count $slvt_share $slvt_limit $slvt_verdict]
set all_slvt_count [expr {$slvt_count + $spare_slvt_count}]
set all_slvt_share [expr {100.0 * $all_slvt_count / $all_count}]
puts [format "hold: SLVT with spares %d of %d cells, %.2f%%, limit %g%%: %s" $all_slvt_count $all_count \
  $all_slvt_share $slvt_limit [expr {$all_slvt_share <= $slvt_limit ? "PASS" : "FAIL"}]]
if {$illegal_spares > 0} {
  puts "hold: $illegal_spares spare cells are neither unused nor legally in use: FAIL"
}
if {$verdict ne "PASS" || $slvt_verdict ne "PASS" || $illegal_spares > 0 || $unclocked_spares > 0} {
  exit 1
}
