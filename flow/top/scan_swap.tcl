# Top scan swap

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl
source $::env(FLOW_ROOT)/scan/swap.tcl
set_thread_count $thread_count

read_db $::env(RESULTS_DIR)/1_floorplan.odb
read_libraries $timing_corner [list $::env(LANE_LIB)]

# Let the excluded flops through the twin check
# The swap looks for a scan twin before it reads the exclusions, and the flops of the reset
# synchronizers have none because their reset is asynchronous. Naming such a flop as its twin
# lets the exclusion keep it.
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm SE] ne "NULL" ||
      ![regexp {^(.*)_ASAP7_75t_[A-Z]+$} [$master getName] -> base] || [info exists scan_twin($base)]} {
    continue
  }
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set scan_twin($base) $base
    }
  }
}

swap_scan_flops scan_en $scan_exclude

write_db $::env(RESULTS_DIR)/2_scan_swap.odb
