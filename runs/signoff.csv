name,figure,value
sylhet_bpu,bench_cycles,6312
sylhet_bpu,bench_mispredict_pct,18.97
sylhet_bpu,bench_predictions_per_kcycle,1000
sylhet_bpu,bench_redirects_per_kcycle,44
sylhet_bpu,bench_responses_per_kcycle,778
sylhet_bpu,bench_trainings_per_kcycle,1000
sylhet_bpu,bench_window_end_ns,7240.16
sylhet_bpu,bench_window_start_ns,2535.73
sylhet_bpu,cell_area_um2,2660.75
sylhet_bpu,core_area_um2,10458.9
sylhet_bpu,die_area_um2,11379.4
sylhet_bpu,excepted_endpoints,284
sylhet_bpu,exceptions,5
sylhet_bpu,hold_slack_ns,0.002437
sylhet_bpu,max_delays_ns,11.176
sylhet_bpu,period_ns,1.176
sylhet_bpu,power_mw,126.792
sylhet_bpu,setup_slack_ns,0.153113
sylhet_bpu,synth_cells,15311
sylhet_bpu,timed_endpoints,20912
sylhet_bpu,wire_length_um,146027
sylhet_bpu_eco,bench_cycles,6312
sylhet_bpu_eco,bench_mispredict_pct,18.97
sylhet_bpu_eco,bench_predictions_per_kcycle,1000
sylhet_bpu_eco,bench_redirects_per_kcycle,44
sylhet_bpu_eco,bench_responses_per_kcycle,778
sylhet_bpu_eco,bench_trainings_per_kcycle,1000
sylhet_bpu_eco,bench_window_end_ns,7240.16
sylhet_bpu_eco,bench_window_start_ns,2535.73
sylhet_bpu_eco,cell_area_um2,2718.86
sylhet_bpu_eco,core_area_um2,10458.9
sylhet_bpu_eco,die_area_um2,11379.4
sylhet_bpu_eco,excepted_endpoints,284
sylhet_bpu_eco,exceptions,5
sylhet_bpu_eco,hold_slack_ns,0.003203
sylhet_bpu_eco,max_delays_ns,11.176
sylhet_bpu_eco,period_ns,1.176
sylhet_bpu_eco,power_mw,126.983
sylhet_bpu_eco,setup_slack_ns,0.092443
sylhet_bpu_eco,synth_cells,15311
sylhet_bpu_eco,timed_endpoints,20912
sylhet_bpu_eco,wire_length_um,146844
sylhet_bpu_fast,bench_cycles,6421
sylhet_bpu_fast,bench_mispredict_pct,18.97
sylhet_bpu_fast,bench_predictions_per_kcycle,1000
sylhet_bpu_fast,bench_redirects_per_kcycle,44
sylhet_bpu_fast,bench_responses_per_kcycle,778
sylhet_bpu_fast,bench_trainings_per_kcycle,1000
sylhet_bpu_fast,bench_window_end_ns,6241.6
sylhet_bpu_fast,bench_window_start_ns,2240.73
sylhet_bpu_fast,cell_area_um2,2725.88
sylhet_bpu_fast,core_area_um2,10458.9
sylhet_bpu_fast,die_area_um2,11379.4
sylhet_bpu_fast,excepted_endpoints,284
sylhet_bpu_fast,exceptions,5
sylhet_bpu_fast,hold_slack_ns,0.002616
sylhet_bpu_fast,max_delays_ns,11
sylhet_bpu_fast,period_ns,1
sylhet_bpu_fast,power_mw,149.03
sylhet_bpu_fast,setup_slack_ns,0.055094
sylhet_bpu_fast,synth_cells,15077
sylhet_bpu_fast,timed_endpoints,20916
sylhet_bpu_fast,wire_length_um,145497
sylhet_bpu_metal,bench_cycles,6312
sylhet_bpu_metal,bench_mispredict_pct,18.97
sylhet_bpu_metal,bench_predictions_per_kcycle,1000
sylhet_bpu_metal,bench_redirects_per_kcycle,44
sylhet_bpu_metal,bench_responses_per_kcycle,778
sylhet_bpu_metal,bench_trainings_per_kcycle,1000
sylhet_bpu_metal,bench_window_end_ns,7240.16
sylhet_bpu_metal,bench_window_start_ns,2535.73
sylhet_bpu_metal,cell_area_um2,2718.86
sylhet_bpu_metal,core_area_um2,10458.9
sylhet_bpu_metal,die_area_um2,11379.4
sylhet_bpu_metal,excepted_endpoints,284
sylhet_bpu_metal,exceptions,5
sylhet_bpu_metal,hold_slack_ns,0.003197
sylhet_bpu_metal,max_delays_ns,11.176
sylhet_bpu_metal,period_ns,1.176
sylhet_bpu_metal,power_mw,126.987
sylhet_bpu_metal,setup_slack_ns,0.092443
sylhet_bpu_metal,synth_cells,15310
sylhet_bpu_metal,timed_endpoints,20914
sylhet_bpu_metal,wire_length_um,147146
sylhet_bpu_north,bench_cycles,6312
sylhet_bpu_north,bench_mispredict_pct,18.97
sylhet_bpu_north,bench_predictions_per_kcycle,1000
sylhet_bpu_north,bench_redirects_per_kcycle,44
sylhet_bpu_north,bench_responses_per_kcycle,778
sylhet_bpu_north,bench_trainings_per_kcycle,1000
sylhet_bpu_north,bench_window_end_ns,7240.16
sylhet_bpu_north,bench_window_start_ns,2535.73
sylhet_bpu_north,cell_area_um2,2695.94
sylhet_bpu_north,core_area_um2,10438.6
sylhet_bpu_north,die_area_um2,11358.2
sylhet_bpu_north,excepted_endpoints,284
sylhet_bpu_north,exceptions,5
sylhet_bpu_north,hold_slack_ns,0.002423
sylhet_bpu_north,max_delays_ns,11.176
sylhet_bpu_north,period_ns,1.176
sylhet_bpu_north,power_mw,126.877
sylhet_bpu_north,setup_slack_ns,0.164779
sylhet_bpu_north,synth_cells,15274
sylhet_bpu_north,timed_endpoints,20918
sylhet_bpu_north,wire_length_um,143963
