name,figure,value
dpu_cluster,bench_pass_cycles,32813
dpu_cluster,cell_area_um2,2498.01
dpu_cluster,core_area_um2,27977.2
dpu_cluster,die_area_um2,100665
dpu_cluster,excepted_endpoints,2072
dpu_cluster,exceptions,16
dpu_cluster,hold_slack_ns,0.007408
dpu_cluster,max_delays_ns,1.176
dpu_cluster,period_ns,1.176
dpu_cluster,power_mw,202.448
dpu_cluster,setup_slack_ns,0.131286
dpu_cluster,synth_cells,10290
dpu_cluster,timed_endpoints,18034
dpu_cluster,wire_length_um,276819
dpu_tile,bench_pass_cycles,32813
dpu_tile,cell_area_um2,2614.95
dpu_tile,core_area_um2,10905.1
dpu_tile,die_area_um2,15549
dpu_tile,excepted_endpoints,0
dpu_tile,exceptions,4
dpu_tile,hold_slack_ns,0.007752
dpu_tile,period_ns,1.176
dpu_tile,power_mw,42.5066
dpu_tile,setup_slack_ns,0.056047
dpu_tile,synth_cells,14768
dpu_tile,timed_endpoints,13694
dpu_tile,wire_length_um,156320
