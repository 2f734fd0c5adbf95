name,figure,value
tsu,bench_cycles,34866
tsu,bench_port_busy_pct,93
tsu,cell_area_um2,7917.45
tsu,core_area_um2,77591.7
tsu,die_area_um2,269196
tsu,excepted_endpoints,206
tsu,exceptions,19
tsu,hold_slack_ns,0.007817
tsu,max_delays_ns,11
tsu,period_ns,1
tsu,power_mw,389.402
tsu,setup_slack_ns,0.026202
tsu,synth_cells,25183
tsu,timed_endpoints,51932
tsu,wire_length_um,1.76379e+06
tsu_errors,bench_cycles,34866
tsu_errors,bench_port_busy_pct,93
tsu_errors,cell_area_um2,7815.38
tsu_errors,core_area_um2,77591.7
tsu_errors,die_area_um2,269196
tsu_errors,excepted_endpoints,254
tsu_errors,exceptions,19
tsu_errors,hold_slack_ns,0.008664
tsu_errors,max_delays_ns,11
tsu_errors,period_ns,1
tsu_errors,power_mw,389.625
tsu_errors,setup_slack_ns,0.033821
tsu_errors,synth_cells,24841
tsu_errors,timed_endpoints,52132
tsu_errors,wire_length_um,1.76905e+06
tsu_lane,bench_cycles,34866
tsu_lane,bench_port_busy_pct,93
tsu_lane,cell_area_um2,5006.07
tsu_lane,core_area_um2,21729.6
tsu_lane,die_area_um2,22618.8
tsu_lane,excepted_endpoints,0
tsu_lane,exceptions,2
tsu_lane,hold_slack_ns,0.003637
tsu_lane,period_ns,1
tsu_lane,power_mw,45.4525
tsu_lane,setup_slack_ns,0.093753
tsu_lane,synth_cells,24158
tsu_lane,timed_endpoints,32944
tsu_lane,wire_length_um,296951
tsu_lane_spares,bench_cycles,34866
tsu_lane_spares,bench_port_busy_pct,93
tsu_lane_spares,cell_area_um2,5078.53
tsu_lane_spares,core_area_um2,21729.6
tsu_lane_spares,die_area_um2,22618.8
tsu_lane_spares,excepted_endpoints,0
tsu_lane_spares,exceptions,2
tsu_lane_spares,hold_slack_ns,0.003735
tsu_lane_spares,period_ns,1
tsu_lane_spares,power_mw,45.4546
tsu_lane_spares,setup_slack_ns,0.093803
tsu_lane_spares,synth_cells,24158
tsu_lane_spares,timed_endpoints,32944
tsu_lane_spares,wire_length_um,297895
tsu_order,bench_cycles,34866
tsu_order,bench_port_busy_pct,93
tsu_order,cell_area_um2,7957.94
tsu_order,core_area_um2,77591.7
tsu_order,die_area_um2,269196
tsu_order,excepted_endpoints,254
tsu_order,exceptions,19
tsu_order,hold_slack_ns,0.008379
tsu_order,max_delays_ns,11
tsu_order,period_ns,1
tsu_order,power_mw,389.717
tsu_order,setup_slack_ns,0.033323
tsu_order,synth_cells,25219
tsu_order,timed_endpoints,52216
tsu_order,wire_length_um,1.78613e+06
tsu_spares,bench_cycles,34866
tsu_spares,bench_port_busy_pct,93
tsu_spares,cell_area_um2,7885.9
tsu_spares,core_area_um2,77591.7
tsu_spares,die_area_um2,269196
tsu_spares,excepted_endpoints,254
tsu_spares,exceptions,19
tsu_spares,hold_slack_ns,0.007932
tsu_spares,max_delays_ns,11
tsu_spares,period_ns,1
tsu_spares,power_mw,389.644
tsu_spares,setup_slack_ns,0.036037
tsu_spares,synth_cells,24836
tsu_spares,timed_endpoints,52136
tsu_spares,wire_length_um,1.76964e+06
tsu_status,bench_cycles,34866
tsu_status,bench_port_busy_pct,93
tsu_status,cell_area_um2,7816.18
tsu_status,core_area_um2,77591.7
tsu_status,die_area_um2,269196
tsu_status,excepted_endpoints,254
tsu_status,exceptions,19
tsu_status,hold_slack_ns,0.008664
tsu_status,max_delays_ns,11
tsu_status,period_ns,1
tsu_status,power_mw,389.625
tsu_status,setup_slack_ns,0.033742
tsu_status,synth_cells,24836
tsu_status,timed_endpoints,52136
tsu_status,wire_length_um,1.76917e+06
tsu_version,bench_cycles,34866
tsu_version,bench_port_busy_pct,93
tsu_version,cell_area_um2,7885.9
tsu_version,core_area_um2,77591.7
tsu_version,die_area_um2,269196
tsu_version,excepted_endpoints,254
tsu_version,exceptions,19
tsu_version,hold_slack_ns,0.008664
tsu_version,max_delays_ns,11
tsu_version,period_ns,1
tsu_version,power_mw,389.647
tsu_version,setup_slack_ns,0.033116
tsu_version,synth_cells,25460
tsu_version,timed_endpoints,52136
tsu_version,wire_length_um,1.77013e+06
