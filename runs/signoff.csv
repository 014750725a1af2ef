name,figure,value
tsu_port,bench_cycles,6516
tsu_port,bench_rx_rate,1
tsu_port,bench_stats_rate,4
tsu_port,bench_tx_rate,1
tsu_port,cell_area_um2,5304.67
tsu_port,core_area_um2,11809.8
tsu_port,die_area_um2,12801.7
tsu_port,excepted_endpoints,0
tsu_port,exceptions,3
tsu_port,hold_slack_ns,0.004558
tsu_port,period_ns,1.2047
tsu_port,power_mw,17.9799
tsu_port,setup_slack_ns,0.023898
tsu_port,synth_cells,32559
tsu_port,timed_endpoints,27613
tsu_port,wire_length_um,174704
