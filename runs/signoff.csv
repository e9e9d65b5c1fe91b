name,figure,value
tpa_top,bench_credit_loop_full_ns,3.15
tpa_top,bench_credit_loop_reduced_ns,2.4
tpa_top,bench_cycles,90758
tpa_top,bench_rx_beats_per_1000_cycles,550
tpa_top,bench_rx_beats_per_1000_cycles_after_traffic,550
tpa_top,bench_rx_beats_per_1000_cycles_worst_offset,550
tpa_top,bench_rx_dllp_beats_per_1000_cycles,250
tpa_top,bench_tx_beats_per_1000_cycles,524
tpa_top,bench_tx_beats_per_1000_cycles_after_traffic,524
tpa_top,bench_tx_beats_per_1000_cycles_worst_offset,524
tpa_top,bench_tx_dllp_beats_per_1000_cycles,250
tpa_top,cell_area_um2,7564.12
tpa_top,core_area_um2,36434.9
tpa_top,die_area_um2,36469.9
tpa_top,excepted_endpoints,26848
tpa_top,exceptions,20
tpa_top,hold_slack_ns,0.004656
tpa_top,max_delays_ns,16.141
tpa_top,period_ns,0.941
tpa_top,power_mw,123.346
tpa_top,setup_slack_ns,0.032178
tpa_top,synth_cells,43127
tpa_top,timed_endpoints,75743
tpa_top,wire_length_um,346003
tpa_top_eco,bench_credit_loop_full_ns,1.55
tpa_top_eco,bench_credit_loop_reduced_ns,-1.6
tpa_top_eco,bench_cycles,90067
tpa_top_eco,bench_first_grant_full_max_ns,68.6
tpa_top_eco,bench_first_grant_full_min_ns,68.6
tpa_top_eco,bench_first_grant_reduced_max_ns,73
tpa_top_eco,bench_first_grant_reduced_min_ns,73
tpa_top_eco,bench_rx_beats_per_1000_cycles,550
tpa_top_eco,bench_rx_beats_per_1000_cycles_after_traffic,550
tpa_top_eco,bench_rx_beats_per_1000_cycles_worst_offset,550
tpa_top_eco,bench_rx_dllp_beats_per_1000_cycles,250
tpa_top_eco,bench_tx_beats_per_1000_cycles,524
tpa_top_eco,bench_tx_beats_per_1000_cycles_after_traffic,524
tpa_top_eco,bench_tx_beats_per_1000_cycles_worst_offset,524
tpa_top_eco,bench_tx_dllp_beats_per_1000_cycles,250
tpa_top_eco,cell_area_um2,7597.13
tpa_top_eco,core_area_um2,36434.9
tpa_top_eco,die_area_um2,36469.9
tpa_top_eco,excepted_endpoints,26828
tpa_top_eco,exceptions,20
tpa_top_eco,hold_slack_ns,0.004753
tpa_top_eco,max_delays_ns,16.141
tpa_top_eco,period_ns,0.941
tpa_top_eco,power_mw,123.404
tpa_top_eco,setup_slack_ns,0.030802
tpa_top_eco,synth_cells,43108
tpa_top_eco,timed_endpoints,75787
tpa_top_eco,wire_length_um,352240
