name,figure,value
dpu_cluster,bench_pass_cycles,32813
dpu_cluster,cell_area_um2,2294.73
dpu_cluster,core_area_um2,26675.2
dpu_cluster,die_area_um2,93014.5
dpu_cluster,excepted_endpoints,698
dpu_cluster,exceptions,16
dpu_cluster,hold_slack_ns,0.005177
dpu_cluster,max_delays_ns,1.176
dpu_cluster,period_ns,1.176
dpu_cluster,power_mw,197.178
dpu_cluster,setup_slack_ns,0.144125
dpu_cluster,synth_cells,10342
dpu_cluster,timed_endpoints,18067
dpu_cluster,wire_length_um,264571
dpu_cluster-1g,bench_pass_cycles,32812
dpu_cluster-1g,cell_area_um2,2270.15
dpu_cluster-1g,core_area_um2,26675.2
dpu_cluster-1g,die_area_um2,93014.5
dpu_cluster-1g,excepted_endpoints,698
dpu_cluster-1g,exceptions,16
dpu_cluster-1g,hold_slack_ns,0.005097
dpu_cluster-1g,max_delays_ns,1
dpu_cluster-1g,period_ns,1
dpu_cluster-1g,power_mw,205.154
dpu_cluster-1g,setup_slack_ns,0.05921
dpu_cluster-1g,synth_cells,10053
dpu_cluster-1g,timed_endpoints,18067
dpu_cluster-1g,wire_length_um,261847
dpu_cluster-1g-m1,bench_pass_cycles,32812
dpu_cluster-1g-m1,cell_area_um2,2550.95
dpu_cluster-1g-m1,core_area_um2,26675.2
dpu_cluster-1g-m1,die_area_um2,93014.5
dpu_cluster-1g-m1,excepted_endpoints,690
dpu_cluster-1g-m1,exceptions,16
dpu_cluster-1g-m1,hold_slack_ns,0.010222
dpu_cluster-1g-m1,max_delays_ns,1
dpu_cluster-1g-m1,period_ns,1
dpu_cluster-1g-m1,power_mw,212.589
dpu_cluster-1g-m1,setup_slack_ns,0.065494
dpu_cluster-1g-m1,synth_cells,10218
dpu_cluster-1g-m1,timed_endpoints,18038
dpu_cluster-1g-m1,wire_length_um,262221
dpu_tile,bench_pass_cycles,32813
dpu_tile,cell_area_um2,2533.11
dpu_tile,core_area_um2,13025.4
dpu_tile,die_area_um2,14087.8
dpu_tile,excepted_endpoints,0
dpu_tile,exceptions,4
dpu_tile,hold_slack_ns,0.006244
dpu_tile,period_ns,1.176
dpu_tile,power_mw,41.9285
dpu_tile,setup_slack_ns,0.055214
dpu_tile,synth_cells,14792
dpu_tile,timed_endpoints,13702
dpu_tile,wire_length_um,149417
dpu_tile-1g,bench_pass_cycles,32812
dpu_tile-1g,cell_area_um2,2639.15
dpu_tile-1g,core_area_um2,13025.4
dpu_tile-1g,die_area_um2,14087.8
dpu_tile-1g,excepted_endpoints,0
dpu_tile-1g,exceptions,4
dpu_tile-1g,hold_slack_ns,0.004341
dpu_tile-1g,period_ns,1
dpu_tile-1g,power_mw,43.6652
dpu_tile-1g,setup_slack_ns,0.043437
dpu_tile-1g,synth_cells,15892
dpu_tile-1g,timed_endpoints,13702
dpu_tile-1g,wire_length_um,153378
