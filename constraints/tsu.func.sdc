# Search unit top, functional mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register clock
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# The two clocks are asynchronous. The configuration and status handshakes cross them through
# two-flop synchronizers, with the data held stable until the far side has seen the request.
# Bound each crossing to one core clock period so that the data settles before the
# synchronized request, and drop the hold check, which has no meaning between them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]

# Test controls are held at 0 in functional operation. This keeps the scan muxes, the
# clock-gate test enables and the reset bypass out of the functional paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port loads and drivers
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival clk_reg]

# Resets
# Both resets are asserted asynchronously and released through a synchronizer. Each is
# bounded to one period of its clock, without a hold check, because the synchronizer
# takes the release. The input delay only names the clock, and the bound replaces its check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# Read port
set read_in [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rid[*] m_axi_rresp[*]}]
set read_out [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arid[*] m_axi_arlen[*] m_axi_arsize[*]
  m_axi_rready}]
set_input_delay {*}$core -max 400 $read_in
set_input_delay {*}$core -min 0 $read_in
set_output_delay {*}$core -max 400 $read_out
set_output_delay {*}$core -min 0 $read_out

# Query stream
set query_in [get_ports {s_axis_query_tvalid s_axis_query_tdata[*] s_axis_query_tkeep[*] s_axis_query_tlast}]
set_input_delay {*}$core -max 500 $query_in
set_input_delay {*}$core -min 0 $query_in
set_output_delay {*}$core -max 500 [get_ports s_axis_query_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_query_tready]

# Result stream
set result_out [get_ports {m_axis_result_tvalid m_axis_result_tdata[*] m_axis_result_tkeep[*]}]
set_output_delay {*}$core -max 500 $result_out
set_output_delay {*}$core -min 0 $result_out
set_input_delay {*}$core -max 500 [get_ports m_axis_result_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_result_tready]

# Register port
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 4500 $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max 4500 $register_out
set_output_delay {*}$register -min 0 $register_out

# Scan chains
# Nothing uses the scan pins in functional operation. They get nearly the whole cycle, which
# the routes to and from any lane meet easily, and need no exception. Chain 39
# holds the clk_reg flops, so its pins are timed on that clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 100 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 1000 [get_ports {scan_in[39]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$register -max 1000 [get_ports {scan_out[39]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[39]}]
