name,figure,value
wue,bench_accumulate_mparams_per_s,3401.4
wue,bench_update_mparams_per_s,3401.4
wue,cell_area_um2,8494.7
wue,core_area_um2,25962.3
wue,die_area_um2,27462.3
wue,excepted_endpoints,975
wue,exceptions,10
wue,hold_slack_ns,0.006121
wue,max_delays_ns,1.176
wue,period_ns,1.176
wue,power_mw,61.4291
wue,setup_slack_ns,0.012756
wue,synth_cells,62328
wue,timed_endpoints,29338
wue,wire_length_um,341715
wue_recovered,bench_accumulate_mparams_per_s,3401.4
wue_recovered,bench_update_mparams_per_s,3401.4
wue_recovered,cell_area_um2,8494.7
wue_recovered,core_area_um2,25962.3
wue_recovered,die_area_um2,27462.3
wue_recovered,excepted_endpoints,975
wue_recovered,exceptions,10
wue_recovered,hold_slack_ns,0.010018
wue_recovered,max_delays_ns,1.176
wue_recovered,period_ns,1.176
wue_recovered,power_mw,60.6755
wue_recovered,setup_slack_ns,0.009868
wue_recovered,synth_cells,62328
wue_recovered,timed_endpoints,29338
wue_recovered,wire_length_um,341715
wue_spare_trial,bench_accumulate_mparams_per_s,3401.4
wue_spare_trial,bench_update_mparams_per_s,3401.4
wue_spare_trial,cell_area_um2,8483.17
wue_spare_trial,core_area_um2,25962.3
wue_spare_trial,die_area_um2,27462.3
wue_spare_trial,excepted_endpoints,713
wue_spare_trial,exceptions,10
wue_spare_trial,hold_slack_ns,0.0081
wue_spare_trial,max_delays_ns,1.176
wue_spare_trial,period_ns,1.176
wue_spare_trial,power_mw,60.7252
wue_spare_trial,setup_slack_ns,0.010009
wue_spare_trial,synth_cells,62314
wue_spare_trial,timed_endpoints,29338
wue_spare_trial,wire_length_um,341008
