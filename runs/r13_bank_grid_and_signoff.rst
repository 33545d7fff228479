Run r13: fixes after r12, and the second whole sign-off run
===========================================================

Run r13 took the RTL freeze commit ``77cf3c4`` and the layout fixes that run
r12 called for through the flow, and then through a whole sign-off run.

Layout
------

Five layouts of this run failed the flow's own gates before the sixth
passed. Each was judged at global route or after routing:

=====================================  ==========  ===============  ==============================
Change                                 Overflow    Routed setup     Outcome
=====================================  ==========  ===============  ==============================
Bank grid of M5 and M6 straps,         2 edges     not routed       The core cut its straps around
2 um halo, reserve 0.10 on M4 to M7                                 the banks and added an M6 strap
                                                                    under the keep-out (PDN-0263)
Same, reserve 0.05 on M4 to M7         1 edge      not routed       Same edge at x 202 um, y 119 um
Bank grid of M5 straps, 2 um halo,     1 edge      not routed       Same edge; the added M6 strap
reserve 0.05                                                        stayed
Same, M2 reserve 0.30 in the strip     4 edges     not routed       More routes drawn into the strip
under the keep-out
Bank grid of M5 straps inside each     0           -0.8 ps at SS    A track input took seven hold
bank, no halo, reserve 0.10                                         buffers for the 15 ps margin
Hold margin on scan and APB inputs     0           +10.4 ps at SS   passed: 0 router violations,
only                                                                hold +6.1 ps at FF
=====================================  ==========  ===============  ==============================

The global-route overflow sat at one place in every failing layout: the
edge at x 202 um just under the keep-out, where a core M5 strap's via stacks
to the rails take tracks and the keep-out turns the east-west routes of the
lane below it. The extra M6 strap that the grid generator added there for the
cut rails was the last track. A grid that keeps to each bank's outline adds
no strap outside it.

Placement of the last layout gave -63.5 ps of setup at SS with ideal clocks,
on the prototype unit's multipliers, against -17.4 ps in run r11 on the same
floorplan. The clock tree stage repaired it to +4.0 ps, and global route to
+12.2 ps.

Sign-off
--------

``make signoff-run RECORD=1`` (``signoff run signoff/vtx.toml -j 4
--record``) on the last layout took 82 minutes, peaked at 15.6 GB and ended
``SIGNOFF FAIL`` with 26 checks passed:

.. code-block:: text

   PASS  crossings    7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.8419 % (at most 1.5), 33.9 mV at g_bank[9].u_bank.u_ram (215.701, 104.64)
           fail drop/VSS: 4.2154 % (at most 1.5), 29.5 mV at g_bank[4].u_bank.u_ram (215.701, 78.336)
   FAIL  drc          3 of 5 items passed
           fail rule/M4.W.5: 32 of 'Min. horizontal width of M4 : 44nm' at (208.42, 102.54) ... and 29 more; stock blocks have none
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (93.64, 38.74); stock blocks have none
   SIGNOFF FAIL vtx (not signed off): 26 passed; failed: ir, drc

All four failures of run r12 outside IR and DRC are gone:

===========================  =====================  =====================
Figure                       Run r12                Run r13
===========================  =====================  =====================
Crossings                    5 of 8                 7 of 7
Slew misses                  32 pins                0
Setup, worst (func, SS)      +16.2 ps               +16.2 ps
Hold, worst                  -6.7 ps (SS)           +5.9 ps (FF)
IR drop, VDD                 5.17%                  4.84%
DRC items (74 windows)       35                     33
Placed cells                 126,378                125,539
Power                        118.1 mW               118.1 mW
===========================  =====================  =====================

The project's own scripts on the same layout: sweep cycles 64 and 1,024
against (384 / 6) x 1 and x 16 (``make check-sweeps``), SLVT share 21.8%
(``make check-vt``), and the accumulator loop (``make loop-report``, on
sign-off's parasitics) at +53.8 ps of setup at SS, +325.3 ps at FF, and
+20.6 ps and +7.0 ps of hold. A clean checkout ran ``make ci`` on the same
commit with 17 steps passed and reproduced the layout's figures exactly.

The IR drop fell by only a sixteenth, so the bank's own pin stripes and vias
were not the main resistance. Sign-off's current map shows each bank's
7.7 mA leaving through the one core M6 strap over it and two M7 straps, and
then along M7 to the M8 straps 21.6 um apart. The banks sit in two columns at
the die's edges, where the upper grid has its least density. The cells next
to them drop up to 11.4 mV. The next grid change is M7 and M8 straps over
the bank columns. Note also that sign-off adds the limits' 1.5 mW to the
bank's Liberty power, so each bank counts 5.4 mW, where the specification
assumes 1.5 mW.

The DRC items are of two kinds. M4.W.5 flags the banks' LEF pin shapes of
36 x 24 nm, which the GDS carries because the kit has no layout for the bank,
and M4 shapes of 40 x 24 nm in the logic, the size of the router's VIA34 pad.
V0.M1.AUX.3 flags one cell. The router's own check, which runs the technology
LEF's rules, finds none of them. No fix was tried in this run.
