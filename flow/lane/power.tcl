# Lane power grid

source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/lane/settings.tcl
set_thread_count $thread_count

read_db $::env(RESULTS_DIR)/2_scan_swap.odb

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the rails along the rows
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# Run the M4 straps along the middle of the rows, one row apart
# A strap over a rail would cut that rail off from the M5 straps, since no via stack may pass it.
add_pdn_stripe -grid core -layer M4 -width $m4_strap_width -spacing [expr {$row_height - $m4_strap_width}] \
  -pitch $m4_strap_pitch -offset [expr {$m4_strap_pitch / 2 + $row_height / 2}] -snap_to_grid

# Lay the M5 straps over the whole lane, macros included
# They are the lane supply pins, which the top reaches from above.
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 2}] -snap_to_grid

# Join the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# Reach the SRAM supply pins
# Their VDD and VSS bars run across each macro on M4, under the core M5 straps. One cut per
# crossing keeps the M4 pad as narrow as the strap. A two-cut pad at the end of a bar of the
# west level SRAM stood 36 nm from its addr_in and rd_out pins (M4.S.2 requires 40). Only the
# top GDS shows this, because there the SRAM is an empty cell and its bar no longer covers the pad.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5} -max_columns 1

pdngen

write_db $::env(RESULTS_DIR)/3_power.odb
