name,figure,value
rru,bench_cycles,2936
rru,bench_full_replay_cycles,32
rru,bench_latency_excess_cycles,0
rru,cell_area_um2,10944
rru,core_area_um2,24467.1
rru,die_area_um2,25918.8
rru,excepted_endpoints,1352
rru,exceptions,16
rru,hold_slack_ns,0.00036
rru,max_delays_ns,13.676
rru,period_ns,1.176
rru,power_mw,60.1483
rru,setup_slack_ns,0.01001
rru,synth_cells,102177
rru,timed_endpoints,18133
rru,wire_length_um,973149
rru_b0,bench_cycles,2942
rru_b0,bench_full_replay_cycles,32
rru_b0,bench_latency_excess_cycles,0
rru_b0,cell_area_um2,10961.3
rru_b0,core_area_um2,24467.1
rru_b0,die_area_um2,25918.8
rru_b0,eco_cells,128
rru_b0,excepted_endpoints,1352
rru_b0,exceptions,16
rru_b0,hold_slack_ns,0.001848
rru_b0,max_delays_ns,13.676
rru_b0,period_ns,1.176
rru_b0,power_mw,60.1411
rru_b0,setup_slack_ns,-0.47183
rru_b0,synth_cells,103682
rru_b0,timed_endpoints,18133
rru_b0,wire_length_um,975317
