Run r14: power grid from the banks' current, placed timing and the route stage
=============================================================================

Run r14 took the RTL without the prototype age (commit ``6813069``) through
the flow, with a power grid designed from the banks' current. The grid's
derivation is in the block specification, section Power grid.

Grid trials
-----------

Each trial rebuilt the grid on the routed layout of run r13 and solved the
static drop with OpenROAD's ``analyze_power_grid``, with the instance powers
and layer resistances of sign-off's r13 analysis and the M9 straps as the
only sources. The same solve of the r13 grid gave 4.84% on VDD, as sign-off
did, so the trials compare like with like. They are estimates on the r13
placement. Sign-off judges the chosen grid on its own layout in run r15.

=======  =================================================  ========  ========
Trial    Grid                                               VDD       VSS
=======  =================================================  ========  ========
g0       r13: bank M5 straps, M8 and M9 every 21.6 um       4.84%     4.22%
g1       M8 and M9 every 10.8 um                            3.34%
g2       g1, and bank M6 and M7 straps (0.288 and 0.544     1.01%     0.99%
         um every 2.16 um) and M8 straps (1.0 um every
         3.0 um) in each bank's outline
g3       g2 with 0.288 um bank M7 straps                    1.01%
g4       g2 with M8 and M9 every 21.6 um                    1.29%
g5       g3 with bank M6 and M7 every 4.32 um               1.16%
g6       g3 with bank M7 every 4.32 um                      1.01%
g7       g6 without the bank M8 straps                      2.18%
g10      g7 with core M8 straps 0.96 um every 3.0 um        0.97%     1.05%
=======  =================================================  ========  ========

The bank's own M6 and M7 straps did most of the work (g1 to g2): the
bank's current no longer runs sideways along one core M6 strap and M7. With
the mesh every 21.6 um (g4) the east bank column has no VSS strap on M9
above it. Trial g6 was routed first (run r14b), and its bank M8 straps
failed the router's check: 34 M8 spacing markers, because an M8 strap of
1.0 um needs 1.0 um of spacing over a long run, and the bank straps also
ran beside the core's 1.6 um straps. Trial g10 puts M8 straps under 1.0 um
wide over the whole die instead, which passes over every bank and needs no
bank M8. It was taken. In g10 the banks drop 6.8 mV on VDD and 7.4 mV on
VSS, and the median cell 0.8 mV.

Placed timing
-------------

==========  ===========================================  ==========  =========
Run         Layout                                       Placed WNS  SLVT
==========  ===========================================  ==========  =========
r13a        r13 netlist and grid                         -63.5 ps    17.7%
r14a        RTL 6813069, r13 grid                        -25.3 ps
r14b        grid g6                                      -55.3 ps
r14c        grid g10                                     -55.9 ps
==========  ===========================================  ==========  =========

The placed slack at SS with ideal clocks moves by 40 ps from one global
placement to the next, on the same kinds of path: carry-save trees of
full-adder cells in the prototype unit's two multipliers, the reduction
trees and the lanes. In r13a and r14b the worst path starts at a Booth digit
select of the prototype unit's reciprocal (``out_one[7]``), which drives a
partial-product row in both multipliers, about 80 loads, and then passes
four full adders of 45 to 120 ps each. In r14c it ends in the reduction
tree of M2. Synthesis already estimates the clock missed by 71 ps on such
paths.

Placement repair stops at its own price of area against period, with many
ends still missing and the core half free. Four repairs were tried on the
placements of r13a and r14b:

=========================================  ==========  ===========  =========
Placement repair                           Placement   Placed WNS   SLVT
=========================================  ==========  ===========  =========
as committed                               r13a        -63.5 ps     17.7%
period priced about 8 times higher         r13a        -45.6 ps     16.9%
more rounds of repair                      r13a        -63.5 ps     17.7%
period priced 25 times higher, every end   r13a        +36.2 ps     46.6%
within reach closed
as committed                               r14b        -55.3 ps
period priced 25 times higher              r14b        -40.9 ps     21.9%
period priced 17 times higher, every end   r14b        -3.6 ps      36.5%
within reach closed
the same, with leakage priced too          r14b        -64.0 ps
=========================================  ==========  ===========  =========

Only the repairs that close every end reach the -35 ps target, and they do
it with SLVT cells, over the 25% cap. Synthesis without the full-adder cell
was estimated 19 ps short of the clock, against 71, but with 129,364 cells
and 10.7% more area, which the outline fixed at freeze cannot take. The
placement target stays open (``place-slack``), and the flow was left as it
was: the clock tree and global route stages close these paths.

Route
-----

=========  =============================================  =======  =========  ========
Run        Change                                         Global   Routed     Router
                                                          route    setup SS   markers
=========  =============================================  =======  =========  ========
r14b       grid g6                                        +9.7 ps  not kept   34 (M8)
r14c       grid g10, setup repaired 5 ps past zero        +2.4 ps  -3.7 ps    0
r14d       setup repaired 15 ps past zero at global       +22.5    +15.3 ps   1, then
           route; marked nets routed again                ps                  0
=========  =============================================  =======  =========  ========

Detailed routing took 6 ps from the global route's estimate in r14c, so
global-route repair now keeps 15 ps in hand. In r14d one M1 corner-spacing
marker within one net outlasted every round of the router. The route stage
now takes up the wires of the signal nets that markers name and routes them
again once, among the wires that stay: that left no marker, +15.3 ps of
setup at SS and +4.7 ps of hold at FF, with no overflow on global route.

Sign-off of the grid
--------------------

``signoff run signoff/vtx.toml --only power,ir`` on the routed layout of
r14c (grid g10) took 40 minutes at ``-j 2``:

.. code-block:: text

   PASS  power        4 of 4 items passed, 991 s
   drop/VDD  1.0584 % (at most 1.5), 7.41 mV at bank_clock_buffer_11 (205.767, 107.73)
   drop/VSS  1.086 % (at most 1.5), 7.6 mV at bank_clock_buffer_11 (205.767, 107.46)
   note: static, with ideal supplies: VDD over its 21 pin shapes on M9; VSS over its 21 pin shapes on M9

Both rails now pass, against 4.84% and 4.22% in run r13. The worst point
is a bank clock buffer beside the east bank column, no longer the banks. The
check failed only because the ``vtx:ir`` row was still on the pending list,
which was then removed.
