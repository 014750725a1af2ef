name,figure,value
hornbill_tsu,bench_cycles,6516
hornbill_tsu,bench_rx_rate,1
hornbill_tsu,bench_stats_rate,4
hornbill_tsu,bench_step_latency,7
hornbill_tsu,bench_tx_latency,8
hornbill_tsu,bench_tx_rate,1
hornbill_tsu,cell_area_um2,3292.65
hornbill_tsu,core_area_um2,74775.1
hornbill_tsu,die_area_um2,76034.6
hornbill_tsu,excepted_endpoints,676
hornbill_tsu,exceptions,19
hornbill_tsu,hold_slack_ns,0.002589
hornbill_tsu,max_delays_ns,1.2
hornbill_tsu,period_ns,1.2047
hornbill_tsu,power_mw,137.265
hornbill_tsu,setup_slack_ns,0.052168
hornbill_tsu,synth_cells,18198
hornbill_tsu,timed_endpoints,18179
hornbill_tsu,wire_length_um,247414
hornbill_tsu_eco,bench_cycles,6672
hornbill_tsu_eco,bench_rx_rate,1
hornbill_tsu_eco,bench_stats_rate,4
hornbill_tsu_eco,bench_step_latency,7
hornbill_tsu_eco,bench_tx_latency,8
hornbill_tsu_eco,bench_tx_rate,1
hornbill_tsu_eco,cell_area_um2,3292.65
hornbill_tsu_eco,core_area_um2,74775.1
hornbill_tsu_eco,die_area_um2,76034.6
hornbill_tsu_eco,excepted_endpoints,676
hornbill_tsu_eco,exceptions,19
hornbill_tsu_eco,hold_slack_ns,0.002589
hornbill_tsu_eco,max_delays_ns,1.2
hornbill_tsu_eco,period_ns,1.15942
hornbill_tsu_eco,power_mw,140.438
hornbill_tsu_eco,setup_slack_ns,0.048117
hornbill_tsu_eco,synth_cells,18198
hornbill_tsu_eco,timed_endpoints,18179
hornbill_tsu_eco,wire_length_um,247414
tsu_port,bench_cycles,6516
tsu_port,bench_rx_rate,1
tsu_port,bench_stats_rate,4
tsu_port,bench_step_latency,7
tsu_port,bench_tx_latency,8
tsu_port,bench_tx_rate,1
tsu_port,cell_area_um2,5102.53
tsu_port,core_area_um2,11809.8
tsu_port,die_area_um2,12801.7
tsu_port,excepted_endpoints,0
tsu_port,exceptions,3
tsu_port,hold_slack_ns,0.005029
tsu_port,period_ns,1.2047
tsu_port,power_mw,17.9738
tsu_port,setup_slack_ns,0.016561
tsu_port,synth_cells,32559
tsu_port,timed_endpoints,27613
tsu_port,wire_length_um,176417
tsu_port_eco,bench_cycles,6672
tsu_port_eco,bench_rx_rate,1
tsu_port_eco,bench_stats_rate,4
tsu_port_eco,bench_step_latency,7
tsu_port_eco,bench_tx_latency,8
tsu_port_eco,bench_tx_rate,1
tsu_port_eco,cell_area_um2,5102.53
tsu_port_eco,core_area_um2,11809.8
tsu_port_eco,die_area_um2,12801.7
tsu_port_eco,excepted_endpoints,0
tsu_port_eco,exceptions,3
tsu_port_eco,hold_slack_ns,0.005029
tsu_port_eco,period_ns,1.15942
tsu_port_eco,power_mw,18.3668
tsu_port_eco,setup_slack_ns,0.005088
tsu_port_eco,synth_cells,32559
tsu_port_eco,timed_endpoints,27613
tsu_port_eco,wire_length_um,176417
