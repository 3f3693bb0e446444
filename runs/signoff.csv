name,figure,value
cbg_part,bench_cycles,392259
cbg_part,bench_frames_lost,0
cbg_part,bench_relay_latency_cycles,6
cbg_part,bench_restart_frames_lost,0
cbg_part,bench_wake_release_cycles,1005
cbg_part,cell_area_um2,284545
cbg_part,core_area_um2,665702
cbg_part,die_area_um2,702672
cbg_part,excepted_endpoints,16
cbg_part,exceptions,9
cbg_part,hold_slack_ns,0.081943
cbg_part,max_delays_ns,8
cbg_part,period_ns,8.333
cbg_part,power_mw,20.113939
cbg_part,setup_slack_ns,0.335239
cbg_part,synth_cells,10150
cbg_part,timed_endpoints,13801
cbg_part,wire_length_um,847829
