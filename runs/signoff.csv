name,figure,value
hornbill_tsu,bench_cycles,6698
hornbill_tsu,bench_rx_rate,1
hornbill_tsu,bench_stats_rate,4
hornbill_tsu,bench_step_latency,7
hornbill_tsu,bench_tx_latency,8
hornbill_tsu,bench_tx_rate,1
hornbill_tsu,cell_area_um2,3411.18
hornbill_tsu,core_area_um2,74775.1
hornbill_tsu,die_area_um2,76034.6
hornbill_tsu,excepted_endpoints,676
hornbill_tsu,exceptions,19
hornbill_tsu,hold_slack_ns,0.0041
hornbill_tsu,max_delays_ns,1.2
hornbill_tsu,period_ns,1.2047
hornbill_tsu,power_mw,138.121
hornbill_tsu,setup_slack_ns,0.038944
hornbill_tsu,synth_cells,18240
hornbill_tsu,timed_endpoints,18187
hornbill_tsu,wire_length_um,240868
hornbill_tsu_eco,bench_cycles,6890
hornbill_tsu_eco,bench_rx_rate,1
hornbill_tsu_eco,bench_stats_rate,4
hornbill_tsu_eco,bench_step_latency,7
hornbill_tsu_eco,bench_tx_latency,8
hornbill_tsu_eco,bench_tx_rate,1
hornbill_tsu_eco,cell_area_um2,3411.18
hornbill_tsu_eco,core_area_um2,74775.1
hornbill_tsu_eco,die_area_um2,76034.6
hornbill_tsu_eco,excepted_endpoints,676
hornbill_tsu_eco,exceptions,19
hornbill_tsu_eco,hold_slack_ns,0.0041
hornbill_tsu_eco,max_delays_ns,1.2
hornbill_tsu_eco,period_ns,1.15942
hornbill_tsu_eco,power_mw,141.361
hornbill_tsu_eco,setup_slack_ns,0.053843
hornbill_tsu_eco,synth_cells,18240
hornbill_tsu_eco,timed_endpoints,18187
hornbill_tsu_eco,wire_length_um,240868
tsu_port,bench_cycles,6698
tsu_port,bench_rx_rate,1
tsu_port,bench_stats_rate,4
tsu_port,bench_step_latency,7
tsu_port,bench_tx_latency,8
tsu_port,bench_tx_rate,1
tsu_port,cell_area_um2,5153.87
tsu_port,core_area_um2,11809.8
tsu_port,die_area_um2,12801.7
tsu_port,excepted_endpoints,0
tsu_port,exceptions,3
tsu_port,hold_slack_ns,0.004933
tsu_port,period_ns,1.2047
tsu_port,power_mw,18.0309
tsu_port,setup_slack_ns,0.027393
tsu_port,synth_cells,32559
tsu_port,timed_endpoints,27613
tsu_port,wire_length_um,177167
tsu_port_eco,bench_cycles,6890
tsu_port_eco,bench_rx_rate,1
tsu_port_eco,bench_stats_rate,4
tsu_port_eco,bench_step_latency,7
tsu_port_eco,bench_tx_latency,8
tsu_port_eco,bench_tx_rate,1
tsu_port_eco,cell_area_um2,5153.87
tsu_port_eco,core_area_um2,11809.8
tsu_port_eco,die_area_um2,12801.7
tsu_port_eco,excepted_endpoints,0
tsu_port_eco,exceptions,3
tsu_port_eco,hold_slack_ns,0.004933
tsu_port_eco,period_ns,1.15942
tsu_port_eco,power_mw,18.4487
tsu_port_eco,setup_slack_ns,0.005118
tsu_port_eco,synth_cells,32559
tsu_port_eco,timed_endpoints,27613
tsu_port_eco,wire_length_um,177167
