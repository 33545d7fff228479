Run r07: clock tree and the banks' clock
========================================

The placed design of run r06 was given a clock tree at the slow and the fast corner together
(``make cts``). The tree is built with LVT buffers, no inverters, a 30 ps skew bound and M5 wire
values for the clock nets. The twelve banks' clock pins are taken off ``clk`` before the tree is
built and hung on it afterwards, so that the tree builder does not put them on a macro tree of
their own and the banks are clocked a little ahead of the lane registers that drive their inputs.

The first attempt hung each bank straight on the tree net one level above the leaf of its nearest
register. Six banks landed on the same upper net, which then carried 150 fF of bank pins and a wire
along the whole east edge, and every register below it was clocked late:

.. code-block:: text

   u_reduce_m2.group_sum[1][7] -> u_reduce_m2.out_sum[23]
     814.9  clock network delay (propagated)   launch
     265.6  clock network delay (propagated)   capture
   -461.4   slack (VIOLATED)

That run was stopped before repair. Each bank now gets a ``BUFx4`` of its own beside its pins,
driven from the tree net two levels above the leaf of its nearest ungated register. The buffer
keeps the bank's pin and wire off the upper net, and the bank's clock arrives about one tree level
ahead of the lane registers.

==================================  ===================  ===================
Figure                              Banks on upper net   Banks through buffer
==================================  ===================  ===================
Setup WNS before repair (SS)        -461.4 ps            -37.8 ps
Hold WNS before repair (FF)         -494.5 ps            -90.9 ps
Setup WNS after repair (SS)         stopped              -29.2 ps (747 ends)
Hold WNS after repair (FF)          stopped              +1.9 ps
Hold buffers                                             4,167
Utilization after repair                                 66.4%
==================================  ===================  ===================

The remaining setup misses after this tree were logic-bound, in the same prototype-unit multiplier
stages and lane carry-save rows as at placement. On the worst path the capture clock came 52 ps
earlier than the launch clock, all of it returned as reconvergence pessimism. Run r08 carries this database through global routing. Hold was repaired
with a 5 ps margin at the fast corner.
