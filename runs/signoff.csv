name,figure,value
vtx,bench_event_cycles_32,29039
vtx,bench_sweep_cycles_1,64
vtx,bench_sweep_cycles_16,1024
vtx,bench_turnaround_cycles,28
vtx,cell_area_um2,21858.9
vtx,core_area_um2,32201.4
vtx,die_area_um2,33804
vtx,excepted_endpoints,700
vtx,exceptions,12
vtx,hold_slack_ns,0.004768
vtx,max_delays_ns,13.209
vtx,period_ns,0.709
vtx,power_mw,112.217
vtx,setup_slack_ns,0.087517
vtx,synth_cells,116280
vtx,timed_endpoints,115930
vtx,wire_length_um,696008
vtx_1500,bench_event_cycles_32,29039
vtx_1500,bench_sweep_cycles_1,64
vtx_1500,bench_sweep_cycles_16,1024
vtx_1500,bench_turnaround_cycles,28
vtx_1500,cell_area_um2,21858.9
vtx_1500,core_area_um2,32201.4
vtx_1500,die_area_um2,33804
vtx_1500,excepted_endpoints,700
vtx_1500,exceptions,12
vtx_1500,hold_slack_ns,0.004768
vtx_1500,max_delays_ns,13.166
vtx_1500,period_ns,0.666
vtx_1500,power_mw,117.996
vtx_1500,setup_slack_ns,0.044517
vtx_1500,synth_cells,116280
vtx_1500,timed_endpoints,115930
vtx_1500,wire_length_um,696008
vtx_eco,bench_event_cycles_32,29039
vtx_eco,bench_sweep_cycles_1,64
vtx_eco,bench_sweep_cycles_16,1024
vtx_eco,bench_turnaround_cycles,28
vtx_eco,cell_area_um2,21758.9
vtx_eco,core_area_um2,32201.4
vtx_eco,die_area_um2,33804
vtx_eco,excepted_endpoints,696
vtx_eco,exceptions,12
vtx_eco,hold_slack_ns,0.003041
vtx_eco,max_delays_ns,13.209
vtx_eco,period_ns,0.709
vtx_eco,power_mw,111.219
vtx_eco,setup_slack_ns,0.050416
vtx_eco,synth_cells,115268
vtx_eco,timed_endpoints,115914
vtx_eco,wire_length_um,687406
