Run r02: first placement
========================

The first full RTL went through floorplan, taps, power grid, scan swap, global placement, scan stitching and
repair without lane bands. Placed timing at SS with scan flops, clock gates, 5% OCV and 21 ps of uncertainty,
with ideal clocks:

.. code-block:: text

   worst slack max 5.1
   tns max 0.0
   u_proto.u_recip.quotient[8][11] -> u_proto.u_tc_mul.part[1][33]   5.1
   u_accum.read_select[5] -> u_accum.fin_m2[32]                      66.3

Repair turned 39,081 cells to another Vt, which left SLVT at 13.6% of the cells. The early sign-off run on
this DEF passed lock, placement (taps), exceptions, constrained and sdc (SIGNOFF PARTIAL).

A look at where the units landed showed that the placer had not followed the floorplan: lane 2 sat on the east
side and lane 3 on the west, away from their banks, and the output assembler sat west of the middle. Run r04
follows from that. Hold (-5.0 ps) is before the clock tree and was not repaired.
