Run r23: release 2.0, a 1.5 GHz layout in two speed grades
==========================================================

Release 2.0 takes release 1.3's function into the RTL and builds the layout
at 666 ps, to be signed off at 709 ps (``signoff/vtx.toml``) and at 666 ps
(``signoff/vtx_1500.toml``). The first build at 666 ps (r23a) kept release
1.2's flow. Its routed setup met the target on every path inside the block,
but the track inputs and the clock tree did not. The tree was then planned
again (trials cts-t0 to cts-t21), the placement's repair changed (trials
place-a0 to place-a4), and a hold repair on the routed wires added (r23b).
Run r23 is ``make signoff`` of the result from a clean checkout.

Run r23a: release 1.2's flow at 666 ps
--------------------------------------

Synthesis at 666 ps met its estimate (+2.5 ps, against -11 ps at 709 ps in
release 1.2). The spare stage first failed the legalizer's check on a spare
flop that stood across a lane band's edge (DPL-0033), so each spare now
joins the band that holds it and none stands partly in one. Placement gave
-40.0 ps, global route +24.4 ps and the routed flow report +7.3 ps.
``signoff run signoff/vtx_1500.toml --only slack,clocks`` read::

    FAIL  slack   fail setup/func/SS: -0.004608 ns, trk0_tdata[11] to u_link0.pin_beat[11]$_DFF_P_/D;
                  5 of 57838 endpoints miss
    FAIL  clocks  fail port_skew/func/SS/clk: 0.037326 ns (at most 0.0333), u_seq.track_count[2]$_DFF_P_/CLK

Re-timed on sign-off's parasitics, every register-to-register path kept at
least +35.6 ps. The misses were the track inputs: the capture register's
clock came 73 ps before the register that the input budget counts from,
and five hold buffers stood on the pin's path. The tree's skew at the
registers was 68.3 ps at the tree stage and 82.4 ps routed (flow report).

Clock tree trials
-----------------

Each trial ran the tree stage on run r22's placed database with spares at
666 ps, four threads, from a copy of the flow. Skew is the flow's report at the tree stage
(registers, SS and FF), and "script" is ``scripts/report_skew.tcl`` at SS on
OpenROAD's placement estimate. Setup and hold are the flow's worst slack at
the end of the stage (SS setup, FF hold). Buffers are the tree's buffers,
then the pad buffers, then the hold buffers of the stage. Routed figures use
the flow's own extraction, with no sign-off run.

=======  ===================================  ===========  ======  =========  ============  ==================  ===========
Trial    Tree stage                           Skew SS /    Script  Insertion  Setup / hold  Buffers             Routed skew
                                              FF (ps)      SS      mean SS    (ps)                              SS / FF,
                                                                                                                setup
=======  ===================================  ===========  ======  =========  ============  ==================  ===========
cts-t0   run r22's settings                   83.5 / 76.4  109.2   407.8      -23.6 / 1.0   1,699, 0, 7,227     89.5 /
                                                                                                                76.6,
                                                                                                                +12.9
cts-t1   gates moved to their registers'      91.2 / 59.4  110.1   361.0      +16.1 / 1.7   1,642, 0, 8,240
         centre
cts-t2   tree built blind to the data paths   75.8 / 67.1  95.7    436.1      -42.3 / 0.9   1,712, 0, 7,125
cts-t3   the layout tool's tree repair, on    71.6 / 69.2  95.3    412.8      -28.4 / 1.0   1,699, 0, 6,864
         skew
cts-t4   a 40 ps slew aim, clusters of 24     64.4 / 54.8  80.9    409.5      -22.2 / 0.8   2,770, 0, 6,670
cts-t5   gated subtrees first, then the       228.1 /      \-      330.9      -26.1 / 1.3   about 1,840, 0,
         trees from the ports                 150.3                                         12,880
cts-t6   late gates raised a level, early     375.9 after  \-      481.5      stopped       \-
         gates buffered                       4 rounds
cts-t7   gates as LVT ``ICGx2``               64.8 / 56.3  86.1    281.3      -37.4 / 0.8   1,546, 0, 5,484
cts-t8   cts-t7 and the tree repair           65.8 / 57.2  87.5    290.1      -20.8 / 0.9   1,546, 0, 5,364
cts-t9   cts-t7 and the options of cts-t4     73.7 / 63.5  101.6   307.4      +23.6 / 2.0   2,772, 0, 5,318
cts-t10  cts-t7, each early leaf padded       31.3 / 35.7  46.8    306.6      -14.6 / 0.7   1,546, 2,395,
                                                                                            5,167
cts-t12  cts-t7, early parts padded at        44.4 / 34.2  53.7    356.5      -27.8 / 0.9   1,546, 443, 6,564
         their highest cell, 12 ps step
cts-t13  the same with a 25 ps step           30.5 / 36.9  52.0    302.6      -35.6 / 0.8   1,546, 486, 4,479   39.6 /
                                                                                                                34.1,
                                                                                                                +13.9
cts-t14  cts-t13 with gates moved to their    31.8 / 41.9  58.1    330.9      -8.3 / 1.0    1,592, 522, 5,355   41.9 /
         registers' centre                                                                                      35.3, +4.7
cts-t15  cts-t13 with RVT ``ICGx1`` gates     30.8 / 45.7  59.7    433.2      -28.6 / 0.9   1,699, 532, 7,039
cts-t16  cts-t13, tree blind to the data      30.3 / 38.2  57.8    349.6      -17.8 / 0.8   1,671, 520, 5,484   47.1 /
         paths                                                                                                  29.9, +5.8
cts-t17  the proposed stage (cts-t13, then    30.5 / 36.9  51.8    302.6      -35.6 / 0.8   1,546, 486, 4,461   39.8 /
         the SDC read again)                                                                                    33.8,
                                                                                                                +14.6
cts-t18  cts-t17 with a 20 ps window          30.6 / 36.8  47.7    305.1      -38.3 / 0.9   1,546, 823, 4,627
cts-t19  cts-t17 with copies of clock gates   31.0 after   \-      302.0      stopped       1,546, 486, \-
         allowed, none made                   padding
cts-t20  cts-t17 with a 25 ps window and a    26.1 / 34.2  46.3    316.8      -26.7 / 1.0   1,546, 890, 5,213   39.0 /
         20 ps step                                                                                             30.7, +9.2
cts-t21  cts-t17 with a 20 ps step            32.1 / 38.3  45.9    308.1      -11.4 / 1.2   1,546, 495, 4,932   41.3 /
                                                                                                                33.4, +9.5
=======  ===================================  ===========  ======  =========  ============  ==================  ===========

Setup at the end of the tree stage moves by up to 66 ps between trials with
no relation to the skew, since the paths that fail are the lanes' multiplier
rows and the prototype unit's multipliers, which miss 666 ps on release
1.2's logic. Before repair the proposed tree has -80.6 ps against -111.0 ps
for run r22's settings, and routed it keeps +14.6 ps against +12.9 ps. Not
checked: sign-off and the equivalence check with the LVT ``ICGx2`` gates,
the power of the 486 pad buffers (the tree stage adds 2,766 fewer hold
buffers), the port registers' spread about the mean against 33.3 ps, and
the TT corner.

The tree stage of trial cts-t17 is the tree of release 2.0 (the plan's
"Clock tree of release 2.0"). No trial changed the tree builder's options
to any gain. Trials cts-t5 and cts-t6 were stopped as they went wide.

Placement trials
----------------

The placement's setup repair went by a lane clock gate's enable, which it
times for the tree to come and cannot mend, and it stopped with 431 ends
short of its aim. Each trial ran the placement stage on r23a's scan-stitched
database, with the flow's report of placed setup at SS with ideal clocks.

========  ===========================================  ========  ========  ======  ======
Trial     Placement repair                             WNS       TNS       Ends    SLVT
                                                                           < 0     placed
========  ===========================================  ========  ========  ======  ======
place-a0  release 1.2's: 30 ps aim                     -40.0 ps  -650 ps   61      11.4%
place-a1  every end within reach closed, 30 ps aim     +31.2 ps  0         0       23.5%
place-a2  a higher price on the period, 30 ps aim      -38.9 ps  -967 ps   88      12.6%
place-a3  a1 held to failing paths (undid a1)          -68.2 ps  -3,788    271     8.7%
place-a4  every end within reach closed, 10 ps aim     +3.6 ps   0         0       14.8%
========  ===========================================  ========  ========  ======  ======

place-a1 met the slack at a price in SLVT cells that the 20% target does not
allow. place-a4 aims nearer the 3 ps that legalizing cost and is the flow of
release 2.0. A change of the prototype unit's multipliers (the worst placed
paths, behind a 16-load digit select) was studied but not made, since the
placement met its target without it.

Run r23b: the new tree and placement
------------------------------------

With place-a4 and the tree of cts-t17 on the release 2.0 netlist, the tree
stage read 30.1 ps at SS and 40.3 ps at FF, and global route +42.5 ps.
``signoff run signoff/vtx_1500.toml --only slack`` then read::

    FAIL  slack   fail hold/func/SS: -0.007329 ns (at least 0), trk0_tdata[6] to u_link0.pin_beat[6]$_DFF_P_/D;
                  1 of 57831 endpoints miss
    figures: period_ns=0.666 setup_slack_ns=0.046859 hold_slack_ns=-0.007329

and ``make skew-report`` on its SS parasitics 42.2 ps (296.7 to 338.9 ps,
mean 315.2 ps). Detailed routing had taken 12 ps of hold from that one
track input, which global route had left with 5 ps. A stage of its own
(``flow/route_eco.tcl``) now repairs hold on the routed wires and routes the
touched nets again: 1,591 hold buffers, 4 cells moved, 3,170 nets routed
again, no router violation, and hold +5.2 ps by the flow's extraction.

Run r23c: the same layout with its own pins
-------------------------------------------

A first ``RECORD=1 make signoff`` of that flow (commit ``c786f44``) was
stopped after 34 minutes of sign-off, when its DEF showed 274 of the 319
signal pins away from release 1.2's places: synthesized at 666 ps, the
netlist led the pin placer elsewhere along the same sides. The floorplan
now places every pin from ``flow/pins.txt``, written by
``scripts/write_pin_table.py`` from run r22's DEF, and a floorplan from it
gives a pin table equal to the committed one.

Run r23: make signoff
---------------------

``RECORD=1 make signoff`` ran from a clean clone of commit ``3a081db`` with
an empty ``build/`` and an empty home folder. During its sign-off phase the
clone was brought forward to commit ``b9c9015``, which changes two tests
only (the scan shift test's gate model and the APB unit bench's ``ID``), so
that its own steps run the mended tests. The flow took about 7 minutes at
8 threads:

==============================  ==================  ==================
Figure                          Run r22 (709 ps)    Run r23 (666 ps)
==============================  ==================  ==================
Synthesis estimate              -11 ps              +2.5 ps
Placed setup, SS, ideal clocks  -21.5 ps            +4.5 ps
Tree stage skew, SS / FF        79.9 / 54.7 ps      30.2 / 30.4 ps
Tree stage mean insertion, SS   408.3 ps            319.4 ps
Global route setup              +44.1 ps            +38.8 ps
Routed setup, flow              +31.3 ps            +31.6 ps
Routed hold, flow               +3.6 ps             +6.0 ps
Hold buffers of the routed      \-                  1,541 (3,066 nets
repair                                              routed again)
Skew at the registers, SS,      70.9 ps             39.4 ps
sign-off's parasitics
Setup at SS, sign-off           +50.4 ps            +31.8 ps
Hold, sign-off, worst corner    +3.0 ps (FF)        +5.9 ps (FF)
SLVT share                      10.6%               14.0% of 133,087
Accumulator loop, SS setup /    +50.6 / +24.3 ps    +43.1 / +39.1 ps
FF hold, at the built period                        (+86.1 ps setup at
                                                    709 ps)
==============================  ==================  ==================

Both whole sign-off runs then ran side by side at ``-j 4`` each. The
checks that had ended when this record was written:

.. code-block:: text

   1.41 GHz (signoff/vtx.toml)
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   1.5 GHz (signoff/vtx_1500.toml)
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  power        3 of 4 items passed
         fail period/clk: the workload test=workload runs clk at 0.709 ns, and the mode func signs it off at 0.666 ns
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed

The lock, size, design, structure, crossings, placement, LVS, grid,
equivalence, RTL, corners, parasitics, electrical, SDC, constraints,
exceptions, routing, macros, bench, coverage, DRC, mutants and goals checks
passed at both grades as well. The mutants check counted 93.3% (28 of 30)
caught by the top-level testbench alone; the one survivor of all benches is
the merger's ``|offer`` inverted in ``u_merger.busy``. The gate simulation ran the routed netlist with the LVT
``ICGx2`` gates of the tree stage, and the equivalence check proved it
against the RTL.

Setup at SS was +31.8 ps at 666 ps (``trk1_tdata[43]`` to
``u_link1.pin_beat[43]``; the lanes' worst +37.2 ps) and +74.8 ps at
709 ps, at TT +114.5 and +157.5 ps, at FF +157.1 and +200.1 ps, and in
shift +446.9 ps. Hold was +5.9 ps at FF, +10.0 ps at TT and +14.6 ps at SS,
the same at both grades. ``make skew-report`` on the 1.5 GHz run's SS
parasitics gave 39.4 ps (290.4 to 329.8 ps, mean 307.4 ps) over 28,271
registers, and ``make loop-report`` gave the accumulator loop +43.1 ps of
setup at SS and +39.1 ps of hold at FF at 666 ps, and +86.1 ps of setup at
709 ps. The abstract equals release 1.3's byte for byte.

The 1.5 GHz power check failed on the configuration, not the layout: the
bench ran its workload at design.json's period. ``signoff/vtx_1500.toml``
now passes the bench 666 ps for the workload (commit ``357c696``), and
``signoff run signoff/vtx_1500.toml --only power,ir`` on the same build,
from the clone brought forward to that commit, passed both:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1602 s
   PASS  ir           2 of 2 items passed, 1928 s
   figures: power_mw=118.71

That is 118.7 mW at 1.5 GHz with 1.89 mW of leakage, against the target of
121.8 mW, and a static drop of 1.11% on VDD and 1.24% on VSS. At 1.41 GHz
the drop analysis read 1.05% and 1.17%, and the instances' power summed to
94.9 mW, about 112.9 mW with the banks' allowance.

Not ended in this record: the faults and record checks of either run, the own steps of ``make signoff`` after the sign-off runs, and
the release runs of both grades. Release 2.0 therefore still needs one
whole ``make signoff`` of the current commit and both release runs.
