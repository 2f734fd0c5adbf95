# Search lane, scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift is on for the whole mode. Holding scan_en at 1 also keeps all clock gates open
# through their test enables.
set_case_analysis 1 [get_ports scan_en]

# Port loads and drivers
set_load 5 [all_outputs]
# Lane timing views are written without the driver, which would otherwise be counted
# into each arc from an input.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view and carry twice the derate.
set macros [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# Budgets from the mean clock arrival at the lane registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Scan chains, reached from the top scan pins without a register on the way
set_input_delay {*}$core -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 5 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min -30 [get_ports {scan_out[*]}]

# Functional ports keep their bus-hop budgets
set input_max 400
set input_min 5
set output_max 400
set output_min -30
set inputs [get_ports {rst_n run_valid run_data[*] run_first run_last run_root[*] run_height[*]
  req_credit ret_valid ret_slot[*] ret_error ret_data[*] res_grant}]
set outputs [get_ports {run_free req_valid req_node[*] req_slot[*] res_valid res_keep[*] res_data[*] res_count[*] res_pending}]
set_input_delay {*}$core -max $input_max $inputs
set_input_delay {*}$core -min $input_min $inputs
set_output_delay {*}$core -max $output_max $outputs
set_output_delay {*}$core -min $output_min $outputs
