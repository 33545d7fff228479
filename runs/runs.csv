run,netlist,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilization_pct,record
r01,first RTL drop LANES=6,synthesis,-127,,,,,20155,135935,,r01_lane_count.rst
r01,first RTL drop LANES=3,synthesis,-63,,,,,12831,81565,,r01_lane_count.rst
r02,first RTL drop,placement (no bands),5.1,0.0,-5.0,0.100,not routed,21777,135935,63.6,r02_first_placement.rst
r03,RTL of 20:50,placement (no bands),2.8,0.0,-8.6,0.098,not routed,21771,121591,62.9,
r04a,RTL of 21:39,placement (no bands),-30.1,-746.4,-8.0,0.098,not routed,,116159,,r04_lane_bands.rst
r04b,RTL of 21:39,placement (bands; legalizer unguided),-152.9,-2684.5,-7.2,0.097,not routed,,116159,,r04_lane_bands.rst
r04c,RTL of 21:39,placement (bands; repair cells regrouped),-60.7,-7333.3,-8.9,0.098,not routed,,116159,,r04_lane_bands.rst
r04d,RTL of 21:39,placement (bands at 74%),-62.0,-9800.8,-8.2,0.098,not routed,,116159,,r04_lane_bands.rst
r05,RTL of 21:45,placement (bands) and early sign-off,-31.0,-2446.7,-8.7,0.098,not routed,20842,113720,64.7,r05_early_signoff.rst
r06,RTL of 21:55,placement (bands) and early sign-off,-22.2,-103.1,-9.4,0.098,not routed,20770,113491,64.5,r06_final_placement.rst
