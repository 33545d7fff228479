Run r05: placed design and early sign-off
=========================================

The RTL of 21:45 (113,720 cells, 26,051 flops, LANES = 6) was taken through ``make report`` with lane bands,
then ``make check-floorplan`` and ``make signoff-early``.

============================  ==========================
Figure                        Value
============================  ==========================
Die                           225.18 x 150.12 um
Starting utilization          63.1%
Placed utilization            64.7%
WNS (clk, SS, ideal clocks)   -31.0 ps
TNS                           -2,446.7 ps (373 ends)
Accumulator loop              +33.2 ps
Hold before the tree          -8.7 ps (not repaired)
Scan chains                   15 of 1,703 to 1,707 flops on clk, 1 of 496 on pclk
Floorplan check               30 and 64 items passed
============================  ==========================

.. code-block:: text

   g_lane[2].u_lane.u_square.square[22] -> g_lane[2].u_lane.u_exponent.sum_row[26]   -31.0
   u_proto.u_recip.out_one[0] -> u_proto.u_tc_mul.carry[20]                         -20.1
   u_accum.read_select[1][8] -> u_accum.fin_m1[38]                                   33.2

The worst paths are logic-bound: a hand-written carry-save row that synthesis keeps as a ripple of five full
adders, and the prototype unit's multiplier stages. The placed WNS is inside the -35 ps target, with little
margin, and depends on repair moving about 30% of the cells to LVT.

The early sign-off on ``build/flow/7_place.def`` took 6.5 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed (taps, 119158 of 119158 cells on a row)
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL vtx (not signed off): 5 passed

It notes that design.json names constraints/func.sdc as the flow's SDC, which no mode lists; the flow's
SDC is constraints/vtx.sdc for both modes.

Not checked here: clock tree, routing, parasitics, hold, the fast corner, and every check that the early
run leaves out.
