name,figure,value
juneau_lstm,bench_peak_end_ns,25943
juneau_lstm,bench_peak_start_ns,18565.8
juneau_lstm,bench_timestep_cycles,4059
juneau_lstm,cell_area_um2,4929.82
juneau_lstm,core_area_um2,323130
juneau_lstm,die_area_um2,323681
juneau_lstm,excepted_endpoints,8
juneau_lstm,exceptions,6
juneau_lstm,hold_slack_ns,0.00973
juneau_lstm,max_delays_ns,0.9375
juneau_lstm,period_ns,0.9375
juneau_lstm,power_mw,827.189
juneau_lstm,setup_slack_ns,0.001937
juneau_lstm,synth_cells,15139
juneau_lstm,timed_endpoints,29974
juneau_lstm,wire_length_um,485061
lstm_partition,bench_peak_end_ns,25943
lstm_partition,bench_peak_start_ns,18565.8
lstm_partition,bench_timestep_cycles,4059
lstm_partition,cell_area_um2,4647.42
lstm_partition,core_area_um2,19229.3
lstm_partition,die_area_um2,36888.9
lstm_partition,excepted_endpoints,0
lstm_partition,exceptions,2
lstm_partition,hold_slack_ns,0.006818
lstm_partition,period_ns,0.9375
lstm_partition,power_mw,102.701
lstm_partition,setup_slack_ns,0.04104
lstm_partition,synth_cells,23707
lstm_partition,timed_endpoints,29254
lstm_partition,wire_length_um,351947
