name,figure,value
vtx,bench_event_cycles_32,22959
vtx,bench_sweep_cycles_1,64
vtx,bench_sweep_cycles_16,1024
vtx,bench_turnaround_cycles,27
vtx,cell_area_um2,20245.2
vtx,core_area_um2,32201.4
vtx,die_area_um2,33804
vtx,excepted_endpoints,696
vtx,exceptions,12
vtx,hold_slack_ns,0.005942
vtx,max_delays_ns,13.209
vtx,period_ns,0.709
vtx,power_mw,118.116
vtx,setup_slack_ns,0.016238
vtx,synth_cells,112956
vtx,timed_endpoints,104756
vtx,wire_length_um,678631
