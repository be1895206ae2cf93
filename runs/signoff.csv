name,figure,value
duxbury_fec,bench_bytes_per_kcycle,937
duxbury_fec,bench_bytes_per_kcycle_hardest_rs,916
duxbury_fec,bench_pairs_per_kcycle,1000
duxbury_fec,cell_area_um2,10004.3
duxbury_fec,core_area_um2,39507.1
duxbury_fec,die_area_um2,41267.5
duxbury_fec,excepted_endpoints,1410
duxbury_fec,exceptions,30
duxbury_fec,hold_slack_ns,0.004783
duxbury_fec,max_delays_ns,12.25
duxbury_fec,period_ns,1.25
duxbury_fec,power_mw,60.615
duxbury_fec,setup_slack_ns,0.08202
duxbury_fec,synth_cells,61752
duxbury_fec,timed_endpoints,44458
duxbury_fec,wire_length_um,652075
duxbury_fec_1g,bench_bytes_per_kcycle,937
duxbury_fec_1g,bench_bytes_per_kcycle_hardest_rs,916
duxbury_fec_1g,bench_pairs_per_kcycle,1000
duxbury_fec_1g,cell_area_um2,10161
duxbury_fec_1g,core_area_um2,39507.1
duxbury_fec_1g,die_area_um2,41267.5
duxbury_fec_1g,excepted_endpoints,1410
duxbury_fec_1g,exceptions,30
duxbury_fec_1g,hold_slack_ns,0.00844
duxbury_fec_1g,max_delays_ns,12.25
duxbury_fec_1g,period_ns,1
duxbury_fec_1g,power_mw,73.593
duxbury_fec_1g,setup_slack_ns,0.041639
duxbury_fec_1g,synth_cells,61990
duxbury_fec_1g,timed_endpoints,44458
duxbury_fec_1g,wire_length_um,674019
