name,figure,value
cbg_chip,bench_cycles,285242
cbg_chip,bench_frames_lost,0
cbg_chip,bench_relay_latency_cycles,6
cbg_chip,bench_restart_frames_lost,0
cbg_chip,bench_wake_release_cycles,1005
cbg_chip,cell_area_um2,310228
cbg_chip,core_area_um2,3.83707e+06
cbg_chip,die_area_um2,7.22009e+06
cbg_chip,excepted_endpoints,966
cbg_chip,exceptions,20
cbg_chip,hold_slack_ns,0.051318
cbg_chip,max_delays_ns,8
cbg_chip,period_ns,8.333
cbg_chip,power_mw,34.1433
cbg_chip,setup_slack_ns,0.579241
cbg_chip,synth_cells,9629
cbg_chip,timed_endpoints,15532
cbg_chip,wire_length_um,1.27851e+06
cbg_chip_eco,bench_cycles,285242
cbg_chip_eco,bench_frames_lost,0
cbg_chip_eco,bench_relay_latency_cycles,6
cbg_chip_eco,bench_restart_frames_lost,0
cbg_chip_eco,bench_wake_release_cycles,1005
cbg_chip_eco,cell_area_um2,305705
cbg_chip_eco,core_area_um2,3.9791e+06
cbg_chip_eco,die_area_um2,7.41545e+06
cbg_chip_eco,excepted_endpoints,1100
cbg_chip_eco,exceptions,20
cbg_chip_eco,hold_slack_ns,0.071126
cbg_chip_eco,max_delays_ns,8
cbg_chip_eco,period_ns,8.333
cbg_chip_eco,power_mw,99.0887
cbg_chip_eco,setup_slack_ns,0.106153
cbg_chip_eco,synth_cells,11447
cbg_chip_eco,timed_endpoints,15345
cbg_chip_eco,wire_length_um,1.5084e+06
cbg_chip_eco2,bench_cycles,285242
cbg_chip_eco2,bench_frames_lost,0
cbg_chip_eco2,bench_relay_latency_cycles,6
cbg_chip_eco2,bench_restart_frames_lost,0
cbg_chip_eco2,bench_wake_release_cycles,1005
cbg_chip_eco2,cell_area_um2,305705
cbg_chip_eco2,core_area_um2,3.9791e+06
cbg_chip_eco2,die_area_um2,7.41545e+06
cbg_chip_eco2,excepted_endpoints,1100
cbg_chip_eco2,exceptions,20
cbg_chip_eco2,hold_slack_ns,0.072483
cbg_chip_eco2,max_delays_ns,8
cbg_chip_eco2,period_ns,8.333
cbg_chip_eco2,power_mw,99.0888
cbg_chip_eco2,setup_slack_ns,0.087372
cbg_chip_eco2,synth_cells,11399
cbg_chip_eco2,timed_endpoints,15345
cbg_chip_eco2,wire_length_um,1.50967e+06
cbg_part,bench_cycles,285242
cbg_part,bench_frames_lost,0
cbg_part,bench_relay_latency_cycles,6
cbg_part,bench_restart_frames_lost,0
cbg_part,bench_wake_release_cycles,1005
cbg_part,cell_area_um2,278621
cbg_part,core_area_um2,635276
cbg_part,die_area_um2,671408
cbg_part,excepted_endpoints,16
cbg_part,exceptions,9
cbg_part,hold_slack_ns,0.078986
cbg_part,max_delays_ns,8
cbg_part,period_ns,8.333
cbg_part,power_mw,5.16455
cbg_part,setup_slack_ns,0.230723
cbg_part,synth_cells,8560
cbg_part,timed_endpoints,14140
cbg_part,wire_length_um,770773
