# Lane flow settings

set design_name tsu_lane
set thread_count 4

# Floorplan
# Die steps keep every copy on the site, M3, M4, M5 and M7 grids wherever the top places it.
set target_utilization 0.53
# The placed lane may exceed the target by its scan flops, taps and repair buffers.
set utilization_growth 0.06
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
  west {*u_nodebuf*u_lo* *u_merge*u_batch_a* *u_walk*u_level_0*}
  east {*u_nodebuf*u_hi* *u_merge*u_batch_b* *u_walk*u_level_1*}
}
set column_orientation {west MY east R0}

# Pins, west to east along the south edge
set pin_edge bottom
set pin_layers {M3 M5}
set pin_order {
  ret_data[0:255]
  res_valid res_keep res_data res_credit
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
set min_routing_layer M1
set max_routing_layer M5

# Scan
set scan_chain_count 4
set scan_exclude {}

# Placement
set place_density 0.62
set timing_corner slow
