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
r07a,RTL of 21:55,clock tree (banks on an upper tree net; stopped before repair),-461.4,-48216.4,-494.5,,not routed,,,,r07_clock_tree.rst
r07b,RTL of 21:55,clock tree (banks through own buffers),-29.2,-6380.9,1.9,,not routed,,,66.4,r07_clock_tree.rst
r08a,RTL of 21:55,global route trial (0.25 on every layer),-41.1,-6799.1,-6.5,0 over; 0 in reserve,not routed,,,,r08_route.rst
r08b,RTL of 21:55,global route trial (0.50 0.30 0.10 0.10),-40.0,-6721.0,-7.5,0 over; 0 in reserve,not routed,,,,r08_route.rst
r08c,RTL of 21:55,global route trial (0.90 0.30 0.30 0.30),-38.6,-6695.8,-7.1,0 over; 4 in reserve,not routed,,,,r08_route.rst
r08d,RTL of 21:55,global route trial (0.80 0.50 0.30 0.20),-36.9,-6750.5,-8.5,0 over; 5 in reserve,not routed,,,,r08_route.rst
r08e,RTL of 21:55,global route and repair (0.80 0.50 0.25 0.15),12.4,0.0,2.3,0 over; 1 in reserve,not routed,,,,r08_route.rst
r08f,RTL of 21:55,detailed route (stopped: 627 bank pins off the M4 tracks),,,,,not routed,,,,r08_route.rst
r09a,RTL of 21:55,placement (banks on the 2.16 um grid),-23.5,-1753.8,-9.4,,not routed,20796,113491,64.6,r08_route.rst
r09b,RTL of 21:55,clock tree,8.0,0.0,5.0,,not routed,21332,113491,66.2,r08_route.rst
r09c,RTL of 21:55,global route,13.0,0.0,5.4,0 over; 0 in reserve,not routed,,,,r08_route.rst
r09d,RTL of 21:55,detailed route fill and GDS,12.3,0.0,5.4,0 over; 0 in reserve,0,21439,113491,66.6,r08_route.rst
r10a,RTL of 21:55,detailed route (port buffers; constant nets buffered; shift-mode hold),13.2,0.0,4.6,0 over; 1 in reserve,0,,113491,,r10_signoff_fixes.rst
r10b,RTL of 21:55,detailed route fill and GDS (case analysis trees strengthened),13.3,0.0,1.9,0 over; 1 in reserve,0,21450,113491,66.6,r10_signoff_fixes.rst
r11a,RTL of 23:37,placement,-17.4,-268.8,-9.2,,not routed,,113130,,r10_signoff_fixes.rst
r11b,RTL of 23:37,global route (reserve 0.15 on M4 to M7),12.2,0.0,5.5,1 over; 0 in reserve,not routed,,113130,,r10_signoff_fixes.rst
r11c,RTL of 23:37,detailed route fill and GDS (reserve 0.10 on M4 to M7),10.8,0.0,5.7,0 over; 0 in reserve,0,21548,113130,66.9,r10_signoff_fixes.rst
r12,RTL of 23:37,whole sign-off run on the r11c layout (SS/TT/FF; func and shift),16.2,0.0,-6.7,0 over; 0 in reserve,35 deck markers (sampled),21548,126378,66.9,r12_whole_signoff.rst
r13a,RTL freeze 77cf3c4,placement (bank grid of M5 straps),-63.5,-8838.2,-8.8,,not routed,,112968,,r13_bank_grid_and_signoff.rst
r13b,RTL freeze 77cf3c4,global route (reserve 0.10 on M4 to M7),12.2,0.0,5.6,0 over; 0 in reserve,not routed,,112968,,r13_bank_grid_and_signoff.rst
r13c,RTL freeze 77cf3c4,detailed route fill and GDS,10.4,0.0,6.1,0 over; 0 in reserve,0,21390,125539,66.4,r13_bank_grid_and_signoff.rst
r13,RTL freeze 77cf3c4,whole sign-off run on the r13c layout (SS/TT/FF; func and shift),16.2,0.0,5.9,0 over; 0 in reserve,33 deck markers (sampled),21390,125539,66.4,r13_bank_grid_and_signoff.rst
r14a,RTL 6813069,placement (r13 grid),-25.3,-701.1,-8.9,,not routed,,112934,,r14_power_grid_and_route.rst
r14b,RTL 6813069,detailed route (grid g6; bank M8 straps),9.7,0.0,5.6,0 over; 0 in reserve,34 router markers (M8 spacing),,112934,,r14_power_grid_and_route.rst
r14c,RTL 6813069,detailed route fill and GDS (grid g10; setup margin 5 ps at global route),-3.7,-3.7,5.6,0 over; 0 in reserve,0,,112934,,r14_power_grid_and_route.rst
r14d,RTL 6813069,detailed route fill and GDS (setup margin 15 ps at global route; marked nets routed again),15.3,0.0,4.7,0 over; 0 in reserve,0,,112934,,r14_power_grid_and_route.rst
r14p,RTL freeze 77cf3c4,detailed route from r13b (stubs on unused bank pins; routing from M2) fill and GDS,9.6,0.0,5.4,0 over; 0 in reserve,0 deck markers (sampled),21390,125539,66.4,r14p_pin_metal_drc.rst
r15,commit 28ab647,make signoff from a clean checkout: whole sign-off run on the r14d layout (SS/TT/FF; func and shift),25.1,0.0,3.8,0 over; 0 in reserve,33 deck markers (sampled),20379,126534,66.8,r15_make_signoff.rst
r16,commit 2136259,make signoff from a clean checkout and the release run: SIGNOFF PASS (SS/TT/FF; func and shift),21.6,0.0,6.1,0 over; 0 in reserve,0 deck markers (sampled),20397,127266,66.9,r16_release_candidate.rst
r17a,commit 6d264f3 (lanes re-pipelined),placement (ideal clocks),-37.1,,,,,,,66.1,r17_release_1_1.rst
r17b,commit 607ab1f (exponent rows folded; t2 in radix-4 rows; prototype unit and ports),global route (setup repaired 10 and 15 ps past zero),16.1,0.0,6.0,0 over; 0 in reserve,,,130160,67.3,r17_release_1_1.rst
r17c,commit 6cb17f3 (output weight in radix-4 rows; repair 30 and 40 ps past zero),global route,47.1,0.0,5.2,0 over; 0 in reserve,,,129354,67.1,r17_release_1_1.rst
r17d,commit b98fd92,global route,45.8,0.0,5.4,0 over; 0 in reserve,,,129086,67.2,r17_release_1_1.rst
r17,commit b98fd92,make signoff from a clean checkout: SIGNOFF PASS; two own scripts failed (SS/TT/FF; func and shift),50.5,0.0,1.9,0 over; 0 in reserve,0 deck markers (sampled),21541,129086,70.4,r17_release_1_1.rst
r18,commit e207262,make signoff from a clean checkout: SIGNOFF PASS (28 with the lock); the four-state step's parser failed; release run on the identical r17 build: SIGNOFF PASS (29) (SS/TT/FF; func and shift),50.5,0.0,1.9,0 over; 0 in reserve,0 deck markers (sampled),21541,129086,70.4,r17_release_1_1.rst
r19,commit 8c3dc7b (layout inputs of e207262),make signoff from a clean checkout: SIGNOFF PASS (29); all 11 own steps passed; release run on its build: SIGNOFF PASS (29) (SS/TT/FF; func and shift),50.5,0.0,1.9,0 over; 0 in reserve,0 deck markers (sampled),21541,129086,70.4,r19_power_gating.rst
r19b,merge 9de6e8e (clock gates on the idle units; lane reciprocal stages and per-track registers gated from the free clock),detailed route past the overflow guard; sign-off power and slack: 109.6 mW (SS func),-11.3,-158.8,3.1,1 over,,,,,r19_power_gating.rst
r19c,r19b without the lane reciprocal and per-track gates,global route,4.9,0.0,4.6,0 over; 0 in reserve,,,,,r19_power_gating.rst
r19d,commit 8c5240f (tail gates behind the lane gate),detailed route; sign-off power and slack: 112.2 mW (SS func),49.1,0.0,2.8,0 over; 0 in reserve,,,,,r19_power_gating.rst
r20,commit daeebe2,make signoff from a clean checkout: SIGNOFF PASS (28; record written); all 12 own steps passed; release run on its build: SIGNOFF PASS (29) (SS/TT/FF; func and shift),49.1,0.0,2.8,0 over; 0 in reserve,0 deck markers (sampled),21707,130852,71.0,r19_power_gating.rst
r21a,commit d3f8476 (release 1.1 with 107 spare groups after detailed placement),detailed route; sign-off slack: +26.0 ps at SS (flow's routed report +15.4),26.0,,,,,,,,r21_spares.rst
r21b,r21a with setup repair spending more area at global route,global route,5.0,,,,,,,,r21_spares.rst
r21c,r21a with setup repair spending more area at the tree and global route,detailed route (flow's report; 28% SLVT),45.0,,,,,,,,r21_spares.rst
r21d,commit 8f7c448 (hold repair keeps the setup margin),detailed route; sign-off slack and power: 111.2 mW (1.77 mW leakage),50.4,,3.0,0 over,,,131485,,r21_spares.rst
r21e,ECO of release 1.3 on a layout with spares built before the flow change of r21d,ECO and sign-off frozen/equiv/rtl/structure: cells added/removed/moved/resized 0/0/0/0; 33 nets rerouted,,,,,0 router violations,,,,r21_spares.rst
r22a,commit 0d62f24 (release 1.2 and the ECO of release 1.3),make signoff from a clean clone; stopped by hand in the sign-off phase after release 1.2's SIGNOFF PASS (27); its build served three extra DRC draws of the ECO,50.4,,3.0,0 over; 0 in reserve,0 deck markers (sampled),21759,131485,71.1,r21_spares.rst
r22,commit 0d62f24 (release 1.2),make signoff from a clean checkout: SIGNOFF PASS (27; record written); all 19 own steps passed; release run on its build: SIGNOFF PASS (29),50.4,0.0,3.0,0 over; 0 in reserve,0 deck markers (sampled),21759,131485,71.1,r21_spares.rst
r22-eco,commit 0d62f24 (release 1.3: metal-only ECO of r22),make signoff: SIGNOFF PASS vtx_eco (29; record written); cells added/removed/moved/resized 0/0/0/0; 34 nets rerouted; release run on its build: SIGNOFF PASS (31); DRC of four draws: 83.3% of the changed wire drawn,50.4,,3.0,0 router violations,0 deck markers (sampled),21759,131485,71.1,r21_spares.rst
r23a,commit 1e1a8ec-ef0ecdb (release 2.0 RTL; release 1.2's flow at 666 ps),sign-off --only slack/clocks at 666 ps: setup -4.6 ps at a track input; port skew 37.3 ps against 33.3 ps,-4.6,,4.2,0 over,,,,,r23_release_2_0.rst
r23b,commit 00680fa (tree of trial cts-t17; placement trial place-a4),sign-off --only slack at 666 ps: setup +46.9 ps; hold -7.3 ps at one track input; skew 42.2 ps,46.9,,-7.3,0 over,,,,,r23_release_2_0.rst
r23c,commit c786f44 (routed hold repair),make signoff stopped after 34 min of sign-off: 274 of 319 pins away from release 1.2's places,43.5,,5.2,0 over,,,,,r23_release_2_0.rst
r23,commit 3a081db (release 2.0: pins from release 1.2's table),make signoff from a clean checkout; whole sign-off runs of both grades not ended at landing: every ended check passed but the 1.5 GHz power check (workload at 709 ps; mended in 357c696 and passed with ir alone: 118.7 mW; 1.11/1.24%),31.8,0.0,5.9,0 over; 0 in reserve,0 deck markers (sampled),23146,133087,72,r23_release_2_0.rst
r24,commit 893ad06 (release 2.0; layout inputs of 3a081db),make signoff from a clean checkout: SIGNOFF PASS vtx (29; record written); the 1.5 GHz run was killed by the out-of-memory killer after 30 min; every own step that does not read its report passed,74.8,0.0,5.9,0 over; 0 in reserve,0 deck markers (sampled),23146,133087,72,r24_release_2_0_signoff.rst
r24b,commit 893ad06 (r24's build),signoff run signoff/vtx_1500.toml --record: SIGNOFF PASS vtx_1500 (29; record written); its own steps passed,31.8,0.0,5.9,0 over; 0 in reserve,0 deck markers (sampled),23146,133087,72,r24_release_2_0_signoff.rst
r24c,commit 893ad06 (r24's build),signoff run signoff/vtx.toml --release: SIGNOFF PASS vtx (30; record 19 of 19 within 2%),74.8,0.0,5.9,0 over; 0 in reserve,0 deck markers (sampled),23146,133087,72,r24_release_2_0_signoff.rst
r24d,commit 893ad06 (r24's build),signoff run signoff/vtx_1500.toml --release: SIGNOFF PASS vtx_1500 (30; record 19 of 19 within 2%),31.8,0.0,5.9,0 over; 0 in reserve,0 deck markers (sampled),23146,133087,72,r24_release_2_0_signoff.rst
r25a,commit b1954bf (release 2.0 with the reset repairs),flow to GDS; sign-off --only structure crossings slack and clocks at 666 ps passed: setup +44.5 ps; hold +4.8 ps; skew 33.6 ps,44.5,0.0,4.8,0 over,0 router violations,23004,132961,71,r25_reset_repairs.rst
r25,commit 3407675 (release 2.0 with the reset repairs),make signoff from a clean checkout: SIGNOFF FAIL at both grades on coverage and mutants alone (an extra bench did not build; mended in 4f36c92); every other check and every own step passed; record written,87.5,0.0,4.8,0 over; 0 in reserve,0 deck markers (sampled),23004,132961,71,r25_reset_repairs.rst
r25b,commit 4f36c92 (r25's build),signoff run signoff/vtx.toml --release: stopped by the out-of-memory killer after 82 min beside r25c with 18 checks passed,87.5,0.0,4.8,0 over; 0 in reserve,,23004,132961,71,r25_reset_repairs.rst
r25c,commit 4f36c92 (r25's build),signoff run signoff/vtx_1500.toml --release: SIGNOFF PASS vtx_1500 (30; record 19 of 19 within 2%),44.5,0.0,4.8,0 over; 0 in reserve,0 deck markers (sampled),23004,132961,71,r25_reset_repairs.rst
r26,commit fd15300 (layout inputs of 3407675),make signoff from a clean checkout: layout byte-equal to r25's; SIGNOFF PASS vtx (29) and vtx_1500 (29); all 16 own steps passed; record written (unchanged),87.5,0.0,4.8,0 over; 0 in reserve,0 deck markers (sampled),23004,132961,71,r25_reset_repairs.rst
r26b,commit fd15300 (r26's build),signoff run signoff/vtx.toml --release: SIGNOFF PASS vtx (30; record 19 of 19 within 2%),87.5,0.0,4.8,0 over; 0 in reserve,0 deck markers (sampled),23004,132961,71,r25_reset_repairs.rst
r26c,commit fd15300 (r26's build),signoff run signoff/vtx_1500.toml --release: SIGNOFF PASS vtx_1500 (30; record 19 of 19 within 2%),44.5,0.0,4.8,0 over; 0 in reserve,0 deck markers (sampled),23004,132961,71,r25_reset_repairs.rst
r26d,commit 0d62f24 (releases 1.2 and 1.3),hand-off views of release 1.2 and of its ECO (release 1.3) from a clean clone: both abstracts byte-equal to r26's,,,,,,,,,r25_reset_repairs.rst
