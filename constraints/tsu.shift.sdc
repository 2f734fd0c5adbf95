# Search unit top, scan shift mode

# Shift clocks
# Both clock pins must be driven in phase from one tester timing during shift, so the two
# domains are timed together in this mode.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_reg}]

# The configuration and status handshakes still cross between the clocks in this mode: the
# request and the acknowledge into two-flop synchronizers, and the held word into a register
# that loads only on the synchronized request. Drop the hold check on those three crossings
# of each unit alone, where it times no shift path. Scan inputs stay checked, and a chain
# that crossed between the clocks would still fail.
foreach unit {u_spine.u_config_sync u_spine.u_status_sync} {
  set_false_path -hold -from [get_cells $unit.request$*] -to [get_pins $unit.u_request_sync.meta*/D]
  set_false_path -hold -from [get_cells $unit.held_data*] -to [get_pins $unit.dst_data*/D]
  set_false_path -hold -from [get_cells $unit.acknowledge$*] -to [get_pins $unit.u_acknowledge_sync.meta*/D]
}

# Shift is on and the resets are held off for the whole mode. Holding scan_en at 1 also
# keeps all clock gates open through their test enables.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# test_mode blocks both reset pins ahead of their synchronizers in this mode. They keep the
# functional treatment as asynchronous inputs, bounded to one shift period without a hold
# check, and the input delay only names the clock.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# Scan chains
# Chain 39 holds the clk_reg flops, and the other chains hold the clk flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 2000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 2000 [get_ports {scan_in[39]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$register -max 2000 [get_ports {scan_out[39]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[39]}]

# Functional ports keep their budgets
set read_in [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rid[*] m_axi_rresp[*]}]
set read_out [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arid[*] m_axi_arlen[*] m_axi_arsize[*]
  m_axi_rready}]
set_input_delay {*}$core -max 400 $read_in
set_input_delay {*}$core -min 0 $read_in
set_output_delay {*}$core -max 400 $read_out
set_output_delay {*}$core -min 0 $read_out

set stream_in [get_ports {s_axis_query_tvalid s_axis_query_tdata[*] s_axis_query_tkeep[*] s_axis_query_tlast
  m_axis_result_tready}]
set stream_out [get_ports {s_axis_query_tready m_axis_result_tvalid m_axis_result_tdata[*]
  m_axis_result_tkeep[*]}]
set_input_delay {*}$core -max 500 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 500 $stream_out
set_output_delay {*}$core -min 0 $stream_out

set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 4500 $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max 4500 $register_out
set_output_delay {*}$register -min 0 $register_out
