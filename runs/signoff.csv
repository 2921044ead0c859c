name,figure,value
aulla_ccs,bench_grants_per_kcycle,500
aulla_ccs,bench_small_grants_per_kcycle,331
aulla_ccs,cell_area_um2,9131.73
aulla_ccs,core_area_um2,36692.2
aulla_ccs,die_area_um2,37541.8
aulla_ccs,excepted_endpoints,7584
aulla_ccs,exceptions,17
aulla_ccs,hold_slack_ns,0.008372
aulla_ccs,max_delays_ns,1.25
aulla_ccs,period_ns,1.3
aulla_ccs,power_mw,84.4511
aulla_ccs,setup_slack_ns,0.060538
aulla_ccs,synth_cells,47447
aulla_ccs,timed_endpoints,50543
aulla_ccs,wire_length_um,730585
aulla_ccs_800,bench_grants_per_kcycle,500
aulla_ccs_800,bench_small_grants_per_kcycle,331
aulla_ccs_800,cell_area_um2,9132.17
aulla_ccs_800,core_area_um2,36692.2
aulla_ccs_800,die_area_um2,37541.8
aulla_ccs_800,excepted_endpoints,7584
aulla_ccs_800,exceptions,17
aulla_ccs_800,hold_slack_ns,0.008352
aulla_ccs_800,max_delays_ns,1.25
aulla_ccs_800,period_ns,1.25
aulla_ccs_800,power_mw,86.4556
aulla_ccs_800,setup_slack_ns,0.032863
aulla_ccs_800,synth_cells,47447
aulla_ccs_800,timed_endpoints,50543
aulla_ccs_800,wire_length_um,730589
aulla_ccs_trial,bench_grants_per_kcycle,500
aulla_ccs_trial,bench_small_grants_per_kcycle,331
aulla_ccs_trial,cell_area_um2,9210.73
aulla_ccs_trial,core_area_um2,36692.2
aulla_ccs_trial,die_area_um2,37541.8
aulla_ccs_trial,excepted_endpoints,7588
aulla_ccs_trial,exceptions,17
aulla_ccs_trial,hold_slack_ns,0.009534
aulla_ccs_trial,max_delays_ns,1.25
aulla_ccs_trial,period_ns,1.25
aulla_ccs_trial,power_mw,86.0114
aulla_ccs_trial,setup_slack_ns,0.01425
aulla_ccs_trial,synth_cells,48027
aulla_ccs_trial,timed_endpoints,50543
aulla_ccs_trial,wire_length_um,732908
