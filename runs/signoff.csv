name,figure,value
dpu_tile,bench_pass_cycles,32813
dpu_tile,cell_area_um2,2605.17
dpu_tile,core_area_um2,10905.1
dpu_tile,die_area_um2,15549
dpu_tile,excepted_endpoints,0
dpu_tile,exceptions,4
dpu_tile,hold_slack_ns,0.006122
dpu_tile,period_ns,1.176
dpu_tile,power_mw,42.4814
dpu_tile,setup_slack_ns,0.055048
dpu_tile,synth_cells,14768
dpu_tile,timed_endpoints,13694
dpu_tile,wire_length_um,153793
