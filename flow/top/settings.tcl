# Top flow settings

set design_name tsu
set thread_count 4

# Lanes
# Rows are listed west to east. The bottom row is mirrored so that its pin edge faces the spine.
set lane_master tsu_lane
set lane_rows {
  top    {orientation R0 instances {u_lane0 u_lane1 u_lane2 u_lane3}}
  bottom {orientation MX instances {u_lane4 u_lane5 u_lane6 u_lane7}}
}
set lane_clock_pin clk
set channel_max 12.0
set outline_aspect 2.0
set lane_row_halo 0.54
set tap_distance 25

# Pins
# The north group comes down the channel between u_lane1 and u_lane2.
set pin_groups {
  west  {layers {M4 M6} ports {m_axi_*}}
  east  {layers {M4 M6} ports {s_axis_query_* m_axis_result_*}}
  north {layers {M3 M5 M7} ports {clk_reg rst_n rst_reg_n reg_* scan_en test_mode scan_in* scan_out*}}
}
set clock_port clk
set clock_pin_layer M7
set pin_spacing_tracks 2

# Clock corridors
# The trunk runs on M7 from the clock pin to the centre of the strip, the H levels on M6 along
# the strip centre, and the last level on M7 across the strip to the lane pins.
set corridor_width 1.28
set tap_keepout {4.32 2.16}

# Bus bands on M6 over the lane rows, in free M6 tracks
# Column coordinates run from 0 at the west edge to 4 at the east edge, with 2 in the middle of
# the centre channel. Each band starts at the strip, so that its buses drop straight into it.
# The stack rows cross the bands, so a band is taller than its tracks by the tracks they take.
set bus_bands {
  return {row top    columns {0.0 3.5} tracks 600}
  run    {row bottom columns {1.5 4.0} tracks 360}
}

# Spine placement guides, in column coordinates
# The column stages are fenced at the column 1 and 2 boundary and in column 3.
# The units at the ends are seeded there and left free, because a fence would also shut out
# the logic they share.
set spine_guides {
  stage_c12 {kind fence columns {{1.85 2.15}} instances {u_spine.*middle*}}
  stage_c3  {kind fence columns {{3.35 3.65}} instances {u_spine.*column3*}}
  west      {kind seed columns {{0.0 1.0}} instances {u_spine.u_node_ret.* u_spine.u_node_arb.* u_spine.*_west*}}
  east      {kind seed columns {{3.0 4.0}} instances {u_spine.u_query_in.* u_spine.u_sorter.*
    u_spine.u_dealer.* u_spine.u_result_merge.* u_spine.*_east*}}
}

# Power grid
# The straps above M5 are derived from the current in Oleaster-TSU design plan, "IR drop".
# M8 and M9 keep the deck minimum spacing of 1.0 um between wide straps. Five rows of cuts
# give M6 pads of 0.51 um, within the deck maximum of 0.64 um.
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 8.64
set upper_strap_width 1.6
set upper_strap_spacing 1.0
set m8_strap_pitch 5.2
set m9_strap_pitch 5.2
set stack_cut_pitch 0.114
set stack_rows 5

# First VDD landing row above the lane's pin edge, from the landing contract
# (flow/scripts/landing_points.py). The M8 straps are placed to meet it.
set landing_vdd_row 6.34
set lane_m7_strap_width 0.544
set lane_m7_strap_spacing 0.2
set lane_m7_strap_pairs 2
set lane_m7_edge_margin 0.3

# Routing
# M1 carries only the cell pins.
set min_routing_layer M2
set max_routing_layer M7
set routing_adjustment 0.25

# Scan
# The reset and crossing synchronizers stay plain flops.
set scan_chain_count 8
set scan_chain_first 32
set scan_exclude {u_spine.u_core_reset.* u_spine.u_reg_reset.* u_spine.*u_request_sync.*
  u_spine.*u_acknowledge_sync.*}
# The constraints of each mode hold the test controls constant. Repair and the limit reports
# free them, because sign-off still checks the slew of their nets.
set test_controls {scan_en test_mode}

# Placement
set port_buffer BUFx2_ASAP7_75t_L
set place_density 0.55
set timing_corner slow
