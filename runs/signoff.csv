name,figure,value
duxbury_fec,bench_bytes_per_kcycle,937
duxbury_fec,bench_bytes_per_kcycle_hardest_rs,916
duxbury_fec,bench_pairs_per_kcycle,1000
duxbury_fec,cell_area_um2,8863.97
duxbury_fec,core_area_um2,39507.1
duxbury_fec,die_area_um2,41267.5
duxbury_fec,excepted_endpoints,1345
duxbury_fec,exceptions,30
duxbury_fec,hold_slack_ns,0.008715
duxbury_fec,max_delays_ns,12.25
duxbury_fec,period_ns,1.25
duxbury_fec,power_mw,59.2922
duxbury_fec,setup_slack_ns,0.073402
duxbury_fec,synth_cells,53239
duxbury_fec,timed_endpoints,40480
duxbury_fec,wire_length_um,645569
duxbury_fec_1g,bench_bytes_per_kcycle,937
duxbury_fec_1g,bench_bytes_per_kcycle_hardest_rs,916
duxbury_fec_1g,bench_pairs_per_kcycle,1000
duxbury_fec_1g,cell_area_um2,8875.34
duxbury_fec_1g,core_area_um2,39507.1
duxbury_fec_1g,die_area_um2,41267.5
duxbury_fec_1g,excepted_endpoints,1345
duxbury_fec_1g,exceptions,30
duxbury_fec_1g,hold_slack_ns,0.008112
duxbury_fec_1g,max_delays_ns,12.25
duxbury_fec_1g,period_ns,1
duxbury_fec_1g,power_mw,71.697
duxbury_fec_1g,setup_slack_ns,0.043215
duxbury_fec_1g,synth_cells,53900
duxbury_fec_1g,timed_endpoints,40480
duxbury_fec_1g,wire_length_um,656526
duxbury_fec_1g_eco1,bench_bytes_per_kcycle,937
duxbury_fec_1g_eco1,bench_bytes_per_kcycle_hardest_rs,916
duxbury_fec_1g_eco1,bench_pairs_per_kcycle,1000
duxbury_fec_1g_eco1,cell_area_um2,8960.1
duxbury_fec_1g_eco1,core_area_um2,39507.1
duxbury_fec_1g_eco1,die_area_um2,41267.5
duxbury_fec_1g_eco1,eco_nets_rerouted,264
duxbury_fec_1g_eco1,excepted_endpoints,1346
duxbury_fec_1g_eco1,exceptions,30
duxbury_fec_1g_eco1,hold_slack_ns,0.008033
duxbury_fec_1g_eco1,max_delays_ns,12.25
duxbury_fec_1g_eco1,period_ns,1
duxbury_fec_1g_eco1,power_mw,71.417
duxbury_fec_1g_eco1,setup_slack_ns,0.040333
duxbury_fec_1g_eco1,synth_cells,54205
duxbury_fec_1g_eco1,timed_endpoints,40488
duxbury_fec_1g_eco1,wire_length_um,650758
duxbury_fec_eco1,bench_bytes_per_kcycle,937
duxbury_fec_eco1,bench_bytes_per_kcycle_hardest_rs,916
duxbury_fec_eco1,bench_pairs_per_kcycle,1000
duxbury_fec_eco1,cell_area_um2,8946.01
duxbury_fec_eco1,core_area_um2,39507.1
duxbury_fec_eco1,die_area_um2,41267.5
duxbury_fec_eco1,eco_nets_rerouted,281
duxbury_fec_eco1,excepted_endpoints,1346
duxbury_fec_eco1,exceptions,30
duxbury_fec_eco1,hold_slack_ns,0.008464
duxbury_fec_eco1,max_delays_ns,12.25
duxbury_fec_eco1,period_ns,1.25
duxbury_fec_eco1,power_mw,59.1252
duxbury_fec_eco1,setup_slack_ns,0.057751
duxbury_fec_eco1,synth_cells,53333
duxbury_fec_eco1,timed_endpoints,40488
duxbury_fec_eco1,wire_length_um,665976
