name,figure,value
vtx,bench_event_cycles_32,29039
vtx,bench_sweep_cycles_1,64
vtx,bench_sweep_cycles_16,1024
vtx,bench_turnaround_cycles,28
vtx,cell_area_um2,21758.9
vtx,core_area_um2,32201.4
vtx,die_area_um2,33804
vtx,excepted_endpoints,696
vtx,exceptions,12
vtx,hold_slack_ns,0.003041
vtx,max_delays_ns,13.209
vtx,period_ns,0.709
vtx,power_mw,111.217
vtx,setup_slack_ns,0.050416
vtx,synth_cells,115268
vtx,timed_endpoints,115906
vtx,wire_length_um,687103
