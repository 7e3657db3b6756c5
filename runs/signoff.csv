name,figure,value
sylhet_bpu,bench_cycles,6350
sylhet_bpu,bench_mispredict_pct,13.91
sylhet_bpu,bench_predictions_per_kcycle,1000
sylhet_bpu,bench_redirects_per_kcycle,48
sylhet_bpu,bench_responses_per_kcycle,757
sylhet_bpu,bench_trainings_per_kcycle,1000
sylhet_bpu,bench_window_end_ns,7284.85
sylhet_bpu,bench_window_start_ns,2580.73
sylhet_bpu,cell_area_um2,3350.67
sylhet_bpu,core_area_um2,15088.6
sylhet_bpu,die_area_um2,16191.5
sylhet_bpu,excepted_endpoints,280
sylhet_bpu,exceptions,5
sylhet_bpu,hold_slack_ns,0.006859
sylhet_bpu,max_delays_ns,11.176
sylhet_bpu,period_ns,1.176
sylhet_bpu,power_mw,127.87
sylhet_bpu,setup_slack_ns,0.071703
sylhet_bpu,synth_cells,17858
sylhet_bpu,timed_endpoints,20882
sylhet_bpu,wire_length_um,154576
