# Lane flow settings

set design_name tsu_lane
set thread_count 4

# Floorplan
# Die steps keep each copy on the site, M3, M4, M5 and M7 grids wherever the top places it.
set target_utilization 0.53
# The placed lane may exceed the target by its scan flops, taps and repair buffers.
set utilization_growth 0.06
# A flat lane leaves room in the top spine strip for the buses. In a 2:1 block the strip is
# about 2W - 2H + 17 um high.
set lane_aspect 1.43
set die_margin_x 0.54
set die_margin_y 2.16
set die_step_x 1.728
set die_step_y 4.32
set macro_step_y 2.16
set macro_halo 2.0
set tap_distance 25

# Macro columns, bottom to top
# The west column is mirrored so that both pin edges face the middle.
set macro_columns {
  west {*u_nodebuf*u_lo* *u_merge*u_batch_a*}
  east {*u_nodebuf*u_hi* *u_merge*u_batch_b*}
}
set column_orientation {west MY east R0}

# Level SRAMs at the north edge between the columns, west to east
# Their pin edges face each other across a channel for the walk cells.
set north_macros {*u_walk*u_level_0* *u_walk*u_level_1*}
set north_orientation {MY R0}
set north_channel 12.96

# Pins, west to east along the south edge
set pin_edge bottom
set pin_layers {M3 M5}
set pin_order {
  ret_data[0:255]
  res_valid res_keep res_data res_count res_pending res_grant
  req_valid req_node req_slot req_credit
  ret_valid ret_slot ret_error
  run_valid run_first run_last run_root run_height run_free
  scan_in scan_en clk rst_n scan_out
  run_data
  ret_data[256:511]
}

# Power grid
set rail_width 0.018
set m4_strap_width 0.024
set m4_strap_pitch 8.64
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 4.32

# Routing
# The detailed route starts at M2 and reaches M1 pins through vias. A wire that the router
# laid on M1 ended past a gate contact and broke V0.M1.AUX.3.
set min_routing_layer M2
set max_routing_layer M5

# Scan
set scan_chain_count 4
set scan_exclude {}

# Placement
set place_density 0.62
set timing_corner slow

# Clock tree
# This stage and those after it run on 8 threads.
set layout_thread_count 8
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
# The SRAM clock pins lead the flops that drive their inputs by 50 to 60 ps at the slow corner
# and by at least 30 ps at the fast corner. The branches are trimmed to these with a margin
# for what the detailed route still moves, and sized again on the routed lane.
set sram_clock_lead {50 60}
set sram_fast_lead 30
set sram_trim_margin 1.5
set sram_routed_margin 0.5
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_branch_step 100
# Cells that delay an SRAM branch to its lead, and the most of them on one branch
set sram_delay_cells {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L HB1xp67_ASAP7_75t_L
  HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set sram_delay_limit 4
# Last buffers of an SRAM branch, all strong enough for a sharp edge at the SRAM clock pin
set sram_last_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set port_buffer BUFx2_ASAP7_75t_L
# Hold inside a block reads a few ps worse in flat timing, so it is repaired to a margin.
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Global and detailed routing
# Signals are routed globally from M2 up, and M1 serves the pins. Clock trunks keep to M4 and M5.
set signal_layers M2-$max_routing_layer
set clock_layers M4-$max_routing_layer
# Capacity held back from the global route, by layer. M4 carries the traffic between the node
# buffers and the compare along the south edge, and any reserve there caused overflow.
set routing_adjustments {M2 0.1 M3 0.1 M4 0.0 M5 0.1}
set route_extra_rounds 2
# The grid via stacks from M2 to M5 under each M5 strap narrow M4 across the strap, and the
# busiest strap crossing can stay one track over in the global route. The detailed route is
# started with at most this many tracks over, and the detailed route check decides.
set route_overflow_limit 2
# The detailed route starts only where setup and hold at global route are no worse than this.
set route_slack_floor -20
