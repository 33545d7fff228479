Run r06: placed design with the committed scripts
=================================================

The RTL of 21:55 (113,491 cells, 26,051 flops, LANES = 6) went through ``make report``,
``make check-floorplan``, ``make test`` and ``make signoff-early`` with the scripts as committed, placed
timing now in a session of its own (``flow/report_place.tcl``).

Cells per unit, from ``build/flow/synth/cells_by_module.txt``:

=======================  =========  ===========  ============
Unit                     Instances  Cells each   Cells
=======================  =========  ===========  ============
vtx_lane                 6          13,001       78,006
vtx_proto                1          9,910        9,910
vtx_out                  1          5,989        5,989
vtx_accum                1          5,476        5,476
vtx_seq and constants    1          5,089        5,089
vtx_reduce               3          about 715    2,144
vtx_link_rx              2          about 854    1,707
vtx_merger               1          1,558        1,558
vtx_bank                 12         86           1,032
vtx_cfg_cdc              1          1,085        1,085
vtx_apb                  1          1,047        1,047
top and reset sync       1          448          448
total                                            113,491
=======================  =========  ===========  ============

============================  ==========================
Figure                        Value
============================  ==========================
Die                           225.18 x 150.12 um
Lane bands, spine             68.15 um, 48.55 um
Starting utilization          63.0%
Placed utilization            64.5%
WNS (clk, SS, ideal clocks)   -22.2 ps
TNS                           -103.1 ps (13 ends)
Accumulator loop              +39.2 ps
Hold before the tree          -9.4 ps (not repaired)
Scan chains                   15 of 1,703 to 1,705 flops on clk, 1 of 496 on pclk
Floorplan check               30 and 64 items passed; its test 5 passed
============================  ==========================

.. code-block:: text

   u_accum.back_m2[17] -> u_proto.u_tc_mul.sum[19]                     -22.2
   u_proto.u_recip.out_one[5] -> u_proto.u_shift_mul.sum[22]           -20.1
   g_lane[3].u_lane.u_second.part[0][10] -> u_second.rounded_inverted   -5.4
   u_accum.read_select[1][1] -> u_accum.fin_m1[36]                      39.2

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed (taps, 118400 of 118400 cells on a row)
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL vtx (not signed off): 5 passed

The run is repeatable: the same netlist gave the same slack in an earlier run. Not checked: clock tree,
routing, parasitics, hold, the fast corner, and every check that the early run leaves out.
