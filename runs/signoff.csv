name,figure,value
rru,bench_cycles,2936
rru,bench_full_replay_cycles,32
rru,bench_latency_excess_cycles,0
rru,cell_area_um2,11009.1
rru,core_area_um2,24467.1
rru,die_area_um2,25918.8
rru,excepted_endpoints,1352
rru,exceptions,16
rru,hold_slack_ns,0.001128
rru,max_delays_ns,13.676
rru,period_ns,1.176
rru,power_mw,60.1612
rru,setup_slack_ns,0.005535
rru,synth_cells,102912
rru,timed_endpoints,18133
rru,wire_length_um,932074
