# Search lane, functional mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in functional operation. Holding scan_en at 0 keeps the scan muxes and
# the clock-gate test enables out of the functional paths.
set_case_analysis 0 [get_ports scan_en]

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

# Each port is registered next to its pin and connects to a spine register one bus hop away.
set input_max 400
set input_min 5
set output_max 400
set output_min -30

# Reset from the spine
set_input_delay {*}$core -max $input_max [get_ports rst_n]
set_input_delay {*}$core -min $input_min [get_ports rst_n]

# Run bus from the dealer
set run_in [get_ports {run_valid run_data[*] run_first run_last run_root[*] run_height[*]}]
set_input_delay {*}$core -max $input_max $run_in
set_input_delay {*}$core -min $input_min $run_in
set_output_delay {*}$core -max $output_max [get_ports run_free]
set_output_delay {*}$core -min $output_min [get_ports run_free]

# Node requests to the arbiter
set req_out [get_ports {req_valid req_node[*] req_slot[*]}]
set_output_delay {*}$core -max $output_max $req_out
set_output_delay {*}$core -min $output_min $req_out
set_input_delay {*}$core -max $input_max [get_ports req_credit]
set_input_delay {*}$core -min $input_min [get_ports req_credit]

# Node return bus
set ret_in [get_ports {ret_valid ret_slot[*] ret_error ret_data[*]}]
set_input_delay {*}$core -max $input_max $ret_in
set_input_delay {*}$core -min $input_min $ret_in

# Results to the result merge
set res_out [get_ports {res_valid res_keep[*] res_data[*] res_count[*] res_pending}]
set_output_delay {*}$core -max $output_max $res_out
set_output_delay {*}$core -min $output_min $res_out
set_input_delay {*}$core -max $input_max [get_ports res_grant]
set_input_delay {*}$core -min $input_min [get_ports res_grant]

# Scan chains
# Nothing samples them in functional operation. They keep the bus-hop budgets.
set_input_delay {*}$core -max $input_max [get_ports {scan_in[*]}]
set_input_delay {*}$core -min $input_min [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$core -min $output_min [get_ports {scan_out[*]}]
