name,figure,value
dpu_cluster,bench_pass_cycles,32813
dpu_cluster,cell_area_um2,2599.12
dpu_cluster,core_area_um2,27977.2
dpu_cluster,die_area_um2,100665
dpu_cluster,excepted_endpoints,2032
dpu_cluster,exceptions,16
dpu_cluster,hold_slack_ns,0.010087
dpu_cluster,max_delays_ns,1.176
dpu_cluster,period_ns,1.176
dpu_cluster,power_mw,203.019
dpu_cluster,setup_slack_ns,0.093014
dpu_cluster,synth_cells,10247
dpu_cluster,timed_endpoints,18035
dpu_cluster,wire_length_um,273907
dpu_tile,bench_pass_cycles,32813
dpu_tile,cell_area_um2,2631.79
dpu_tile,core_area_um2,10905.1
dpu_tile,die_area_um2,15549
dpu_tile,excepted_endpoints,0
dpu_tile,exceptions,4
dpu_tile,hold_slack_ns,0.008192
dpu_tile,period_ns,1.176
dpu_tile,power_mw,42.6511
dpu_tile,setup_slack_ns,0.034229
dpu_tile,synth_cells,14936
dpu_tile,timed_endpoints,13698
dpu_tile,wire_length_um,158139
