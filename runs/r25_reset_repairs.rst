Runs r25 and r26: release 2.0 with its reset repairs
====================================================

The first layout of release 2.0 (run r24, commit ``893ad06``) broke three
rules of the interface's Resets section and its ``STATUS`` paragraph. The
repairs are in the RTL (commit ``b1954bf``), the testbench judges each rule
(commit ``3407675``), and run r25 lays the repaired RTL out anew. Run r26
rebuilds that layout from a clean checkout and signs it off at both grades.

Faults and repairs
------------------

=====  ==========================================  ==========================================
Fault  Seen on the RTL of run r24                  Cause and repair
=====  ==========================================  ==========================================
1      ``res_tvalid`` high at the 4th and 5th      The port register runs on the output
       ``clk`` edges of the power-up reset, with   assembler's gated clock, whose enable
       random data, in about one start state in    (``busy``) did not hold the port-closed
       45 (assembler idle, port valid high)        flag, so the gate stayed shut until the
                                                   unit's reset copy fell at the 4th edge.
                                                   ``closed_next`` is now in the enable. The
                                                   track ports and APB take their flags on
                                                   free clocks and were not affected.
2      ``EVENTS``, the counts and the configured   The status round restarts only after the
       bit keep their values through a core        core's 101-cycle guard, and the APB side
       reset and for 101 ``clk`` plus a round      kept its last capture. A level from the
       after it                                    core (``status_blocked``, high in reset
                                                   and through the guard) now crosses a
                                                   two-flop synchronizer and clears the APB
                                                   copies.
3      The first read after an APB reset gives     A status request raised before the APB
       the count of when the APB reset began       reset waited through it and was captured
       (6, while the core held 12)                 with its old holding register. A request
                                                   already high when the APB side leaves
                                                   reset is now acknowledged without a
                                                   capture (``status_low_seen``), as the
                                                   configuration side does.
=====  ==========================================  ==========================================

No reset changes a holding register: the core still reloads its status
register only after the guard, and the APB side clears only its own copies.
The lane's and prototype unit's order assertions (prototypes of a track in
index order, no track starting while the last one is read, final sums in
index order) stand again outside synthesis, armed by four low edges in a row
of the unit's reset copy. A random start can hold that copy low for up to
three edges, and a one-edge flag fired them in 13 of 200 random starts.

Tests
-----

The testbench judges every port against the reset windows from time 0, and
the ``sizes`` run reads ``STATUS`` and ``EVENTS`` across both resets
(``doc/verification.rst`` gives the rules). The two random-start runs name
start states that reach fault 1. Built in the two-state simulator, on the
RTL of run r24 and on the repaired RTL:

===================================  ====================  =========
Run                                  RTL of run r24        Repaired
===================================  ====================  =========
``sizes`` (start state 97)           fails: faults 1, 2    passes
                                     and 3
``resets`` (start state 68)          fails: fault 1        passes
the other ten runs                   pass                  pass
four-state runs (``make bench4``)    ``sizes`` fails       12 of 12
===================================  ====================  =========

The failing lines on the old RTL:

.. code-block:: text

   scoreboard: port open at edge 4 after rst_n fell: trk0_tready 0 trk1_tready 0 res_tvalid 1
   read of 0x1c gave EVENTS 8, not held by the core in the 10 pclk cycles before the read ended
   read of 0x18 gave framing count 3 over-length count 1 configured 1, not held by the core ...
   read of 0x1c gave EVENTS 6, not held by the core ... (the APB reset ended 60.0 ns before ...)

The four-state simulator starts from unknowns and does not reach fault 1.
The twelve runs took 7.0 s together, against 6.6 s before. After an APB
reset the repaired RTL's first capture lands exactly ten ``pclk`` cycles
after the first edge with ``presetn`` high, at the interface's limit.

Run r25a: the repaired RTL on the flow
--------------------------------------

The flow (8 threads, 6.7 minutes) laid out commit ``b1954bf``. Its routed
report gave +35.6 ps of setup at 666 ps, +5.3 ps of hold and no router
violation, with 23,004 um2 of cell area (71%). Sign-off's structure,
crossings, slack and clocks checks of the 1.5 GHz grade passed on it
(setup +44.5 ps at SS, hold +4.8 ps at FF, ``clk`` skew 33.6 ps, port
registers within 12.0 ps of the mean). The own checks on the same build
passed: the routed netlist's equivalence with the RTL, the scan shift through
all 16 chains, the four-state run after reset, the floorplan and spare
targets, and the SLVT share (14.8% of 132,961 cells).

Run r25: make signoff
---------------------

Run r25 is ``RECORD=1 SIGNOFF_JOBS=6 make signoff`` of commit ``3407675``
from a clean clone, with an empty ``build/`` and home folder and nothing else
on the machine. The flow took 6.1 minutes at 8 threads and rebuilt run
r25a's layout: the synthesized netlist and the routed and final DEF are
byte-equal, and the GDS differs only in its timestamps. The two whole
sign-off runs then ran side by side at ``-j 6`` for 89 minutes, and each
failed two checks:

.. code-block:: text

   FAIL  coverage  the bench does not build: %Error-PINNOTFOUND: tests/extra/vtx_gate_tb.sv:119:6:
                   Pin not found: 'checks_on'
   FAIL  mutants   the bench does not build: %Error-PINNOTFOUND: tests/extra/vtx_gate_tb.sv:119:6:
                   Pin not found: 'checks_on'
   SIGNOFF FAIL vtx (not signed off): 27 passed; failed: coverage, mutants; not applicable: frozen,
                   antenna, rebuilt, levels, record

The lane clock gate bench, an extra bench of the coverage and mutants
checks, still connected the APB agent's ``checks_on`` input, which the
testbench's new reset windows had removed. The testbench check passed (16
of 16 items), as did gate simulation (24 of 24), and every other check
passed at both grades. The record was written. The own steps of ``make signoff`` then all
passed (15 of 16 steps, the sign-off step failed): the targets of both
grades, the floorplan and spare targets, the SLVT share, the skew report
(33.6 ps against 45 ps) and its tests, the sweep check, the loop reports of
both grades, the excerpts, the scan shift, the four-state runs and the
hand-off views. ``make signoff`` took 114 minutes and exited 1.

The bench no longer connects the input (commit ``4f36c92``, a test file
alone). Built on its own, it passed all three of its runs.

Release runs
------------

Both release runs started on run r25's build after ``4f36c92`` was pulled
into its checkout, side by side at ``-j 5`` each, each with its own output
folder. After 82 minutes the kernel's out-of-memory killer stopped the
1.41 GHz run's main process (10.1 GB resident), with 18 checks passed
(lock, size, structure, design, placement, crossings, LVS, grid,
equivalence, macros, power, coverage, parasitics, electrical, slack,
corners, IR drop and the testbench). The two runs had reached their
simulation builds together, which the machine's 47 GB did not hold, so the
release runs of the two grades must run one after the other.

The 1.5 GHz run (run r25c) went on alone after that and ended after 130
minutes, with its record check within 2% of the figures that run r25 wrote:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 3524 s
   PASS  bench        16 of 16 items passed, 3533 s
   PASS  gatesim      24 of 24 items passed, 5430 s
   PASS  mutants      2 of 2 items passed, 6115 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       5 of 5 items passed, 1674 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vtx_1500: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Coverage reached 99.9% of lines and 98.7% of branches. The mutants check
caught 28 of 30 (93.3%) and 18 of 20 control mutants (90%) with the
top-level testbench alone, as a release counts it. The survivors are those
of run r24: the merger's ``|offer`` in ``u_merger.busy``, the reciprocal's
``out_two`` select, which the ``tc_bound`` extra bench catches outside a
release, and the control mutants ``u_seq.u_const.table_state`` and
``u_seq.last_accumulate``.

Run r26: make signoff and both release runs
-------------------------------------------

Run r26 is ``RECORD=1 SIGNOFF_JOBS=6 make signoff`` of commit ``fd15300``
(the layout inputs of ``3407675``, with the extra bench of ``4f36c92``) from
a clean clone, with an empty ``build/`` and home folder and nothing else on
the machine. The flow took 6.0 minutes at 8 threads. Its synthesized
netlist, routed and final DEF, hand-off netlist and abstract are byte-equal
to run r25's, and its GDS has the same records but for the library and
structure timestamps. The two whole sign-off runs ran side by side at
``-j 6`` for 99.3 minutes and both passed:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 2487 s
   PASS  bench        16 of 16 items passed, 2852 s
   PASS  mutants      2 of 2 items passed, 4754 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       5 of 5 items passed, 872 s
   SIGNOFF PASS vtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   PASS  bench        16 of 16 items passed, 2473 s
   PASS  coverage     3 of 3 items passed, 3062 s
   PASS  mutants      2 of 2 items passed, 4517 s
   SIGNOFF PASS vtx_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Each wrote its 17 figures to ``runs/signoff.csv``, which did not change:
the record equals run r25's. All 16 own steps of ``make signoff`` then
passed, and it exited 0 after 128 minutes. The machine's memory in use,
sampled every 30 seconds, peaked at 43.7 GB of 47 GB while the two whole
runs built their simulations.

The release runs used the same checkout and build, each with its own
output folder. The 1.41 GHz run (run r26b) ran at ``-j 10``; the 1.5 GHz run
(run r26c) started seven minutes later beside it at ``-j 5``, with its
processes marked as the first that the out-of-memory killer takes, so that
the 1.41 GHz run could not be lost to it. Memory in use peaked at
39.8 GB. Run r26b ended after 101 minutes:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1778 s
   PASS  coverage     3 of 3 items passed, 1974 s
   PASS  gatesim      24 of 24 items passed, 3328 s
   PASS  mutants      2 of 2 items passed, 3593 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       5 of 5 items passed, 1837 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vtx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Coverage reached 99.9% of lines and 98.7% of branches, and the mutants
check caught 28 of 30 and 18 of 20 control mutants with the top-level
testbench alone, with the survivors of run r25c.

Run r26c ended after 138 minutes:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 4987 s
   PASS  coverage     3 of 3 items passed, 5142 s
   PASS  gatesim      24 of 24 items passed, 6040 s
   PASS  mutants      2 of 2 items passed, 6512 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       5 of 5 items passed, 1767 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vtx_1500: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its coverage and mutant figures equal run r26b's. Release 2.0 is signed
off at both grades: ``make signoff`` passed from a clean checkout, and so
did the release run of each grade on its build.

Figures
-------

From the whole runs of run r25. Run r26 rebuilt the same layout and wrote the same record,
and its release runs judged it again:

=======================================  ====================  ====================
Figure                                   1.41 GHz (709 ps)     1.5 GHz (666 ps)
=======================================  ====================  ====================
Setup, functional mode, SS / TT / FF     +87.5 / +173.6 /      +44.5 / +130.6 /
                                         +215.3 ps             +172.3 ps
Setup, shift mode, SS                    +440.5 ps             +440.5 ps
Hold, FF / TT / SS                       +4.8 / +9.9 /         +4.8 / +9.9 /
                                         +13.8 ps              +13.8 ps
``clk`` skew at the registers            33.6 ps               33.6 ps
``clk`` port registers from the mean,    12.0 ps (limit 35.5)  12.0 ps (limit 33.3)
worst corner
Clock slew, worst                        50.0 ps (limit 60)    50.0 ps (limit 60)
Power at the workload                    112.2 mW              118.0 mW
Of which the banks, and leakage          65.1 mW, 1.86 mW      68.1 mW, 1.86 mW
Static IR drop, VDD / VSS                0.99% / 1.17%         1.05% / 1.25%
DRC beyond the stock classes             0 (74 of 368          0 (74 of 368
                                         windows)              windows)
Sweep cycles at 1 and 16 prototypes,     64, 1,024, 28,        64, 1,024, 28,
turnaround, 32-sweep event               29,039                29,039
Placed cells, cell area, utilization     132,961, 21,858.9     132,961, 21,858.9
                                         um2, 71.4%            um2, 71.4%
=======================================  ====================  ====================

Against run r24's layout, setup at SS gained 12.7 ps and hold at FF lost
1.1 ps, the skew fell from 39.4 to 33.6 ps, and power fell by 0.7 mW at
both grades. The worst setup path is now in lane 3's second-moment sum, and
the worst hold path a scan input of lane 2's delay line.

Each run's RTL check proved all but 1,222 of 85,558 compare points, and
those rest on 20,000 random cycles. The DRC check ran the deck on 74 of the
die's 368 windows, as it draws them, and did not judge 78,414 markers in 14
rules that stock blocks break too. Power, IR drop and the paths through the
banks rest on the banks' typical-only Liberty view, so they are estimates.

Run r26d: the abstract against releases 1.2 and 1.3
---------------------------------------------------

A clean clone of commit ``0d62f24`` built release 1.2's views (``make
build/flow/views/inverurie_vtx.lef``, synthesis through the hand-off
views at 8 threads) and then release 1.3's (``make eco-views``, the ECO on
that routed database), beside run r26c with its processes marked as the
first for the out-of-memory killer. The three abstracts are byte-equal:

.. code-block:: text

   4d50fa3138e31e5f46992f16d78f22b3070ba0ed5c5ef831b3b19a2bc77bbb5f  release 1.3 (eco-views of 0d62f24)
   4d50fa3138e31e5f46992f16d78f22b3070ba0ed5c5ef831b3b19a2bc77bbb5f  release 1.2 (views of 0d62f24)
   4d50fa3138e31e5f46992f16d78f22b3070ba0ed5c5ef831b3b19a2bc77bbb5f  release 2.0 (run r26)

An instance of release 1.2 or 1.3 can therefore be replaced by one of
release 2.0 with the same abstract.
