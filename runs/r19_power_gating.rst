Runs r19 and r20: the power of release 1.1 and its clock gates
==============================================================

Release 1.1 (runs r17 and r18) met every target of its release but one:
the power at the workload rose from 118.1 to 121.9 mW with the 2,803
registers of the new pipeline stages. Run r19 first repeated ``make
signoff`` on the release commit, so that one run passes every own script.
The power was then traced to the registers' clock pins, and clock gates on
the units that idle most of the time brought it to 112.2 mW in run r20.

Run r19
-------

``make signoff`` ran from a clean clone of commit ``8c3dc7b``, whose layout
inputs are those of release 1.1 (commit ``e207262``), with an empty
``build/``. The flow took 3.5 minutes to GDS and the whole sign-off run
56.4 minutes at ``-j 4``. The routed DEF and every figure of the report
equal those of runs r17 and r18.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3365 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ci: step 'whole sign-off run' passed in 56.4 min
   11 passed, 0 failed

All eleven of the project's own steps passed, the four-state step with its
fixed parser among them. ``signoff run signoff/vtx.toml --release -j 4`` on
the same build then ended ``SIGNOFF PASS vtx: 29 passed`` after 60
minutes. So release 1.1 as it stood met the target of one clean ``make
signoff`` with every own script passing, and only the power stayed open.

Where the power goes
--------------------

``scripts/power_by_unit.py`` sums sign-off's power of each instance
(``power/instances.tsv``, at TT over the workload run of 14,844 cycles) by
unit and by kind of cell. Sign-off adds 1.5 mW for each bank beyond its
Liberty power, which the table leaves out (18 mW).

=========================  ==========  ==========  =========  ==========
Run r19, mW                Registers   Clock tree  Logic      All
=========================  ==========  ==========  =========  ==========
Lanes (six)                24.45                   8.47       32.94
Prototype unit             2.78                    0.09       2.89
Sequencer                  1.93                    0.05       1.98
Output assembler           1.40                    0.11       1.52
Accumulators               1.01                    0.35       1.37
Link receivers (two)       1.15                    0.00       1.16
Reduction trees (three)    0.74                    0.24       0.97
Clock tree and the rest    1.17        11.36       1.47       13.98
Banks (Liberty)                                               47.12
Whole block                34.63       11.36       10.78      103.93
=========================  ==========  ==========  =========  ==========

Nearly all register power is the clock pin's internal power: an SDFHx1 on
the free clock takes about 1.7 uW whether its data moves or not. The
activity that sign-off simulates showed which registers see a clock edge.
The lanes' registers were clocked in 55% of the cycles, behind their own
gates, but the prototype unit's update pipeline, the sequencer and its
constant unit, the link receivers, the reduction trees and the banks' read
registers, about 3,500 registers beside part of the prototype unit's own,
were clocked in every cycle, though they
work in the sweep turnaround, once an event, or while an event loads. In a
busy lane, the delay line's tail past position 10 + L holds entries that no
track reads, 450 registers at K = 1.

Clock gates
-----------

Gates were added on the units that idle, each opened by the load condition
or the valids in flight of its registers, so the function stays bit-exact:

- prototype unit: the update pipeline (1,402 registers, open 5% of the
  workload), the pass constants, the file read and walk, the broadcast word
  and the sweep constants;
- sequencer: each slot's configuration and packet copies, the event
  constants, the result fields, the schedule, the sweep times, the run
  counters, and the constant unit while it works (1,120 registers);
- link receivers: each ring entry on its write; reduction trees: both
  stages on their valids; banks: the read register on its read; the two
  broadcast stages on the broadcast valid;
- lanes: the delay line's tail in four groups of 1, 2, 4 and 8 positions,
  each open while a track of the lane reaches it.

The testbench, the unit benches, coverage and mutants passed on each unit's
change, and enables with a term removed were planted and caught on several
of them (``doc/verification.rst``).

Trial layouts
-------------

=======  ==============================  ==========  ==========  ==========  ==========
Trial    Gates                           Tree skew   Global      Routed      Power
                                         at SS       route       setup, SS
=======  ==============================  ==========  ==========  ==========  ==========
r19      release 1.1                     51 ps       +45.8 ps    +50.5 ps    121.9 mW
r19b     all above, and in each lane     100 ps      -7.6 ps,    -11.3 ps    109.6 mW
         the reciprocal's eight stages               1 edge
         and three per-track groups,                 over
         all from the free clock
r19c     r19b without the lanes'         77 ps       +4.9 ps
         reciprocal and per-track gates
r19d     r19c with the tail gates        83 ps       +42.0 ps    +49.1 ps    112.2 mW
         behind the lane's own gate
         (commit ``8c5240f``)
=======  ==============================  ==========  ==========  ==========  ==========

The skew is that of the flow's report of the registers' clock arrival at
SS after the tree, and global route is setup after its repair. r19b and
r19d were routed and judged by ``signoff run --only power,slack``; r19b was
routed past the flow's overflow guard for that measure only.

r19b met the power target by far, but the tree builder balanced its 191
gates poorly. The lanes' new gates sat on the free clock beside the lane's
own gate, each with a small subtree, and the tree put them deeper in the
trunk to match: in lane 5 the per-track registers took the clock at 481 ps
and the lane's at 362 ps (global route), the mean arrival rose from 294 to
389 ps, and the
reciprocal's stage-to-stage paths, each between two gates, lost their
margin. Port paths, whose budgets count from the mean arrival, lost setup
to the spread, and hold buffers on the track inputs took more. Without the
reciprocal and per-track gates (r19c) the skew fell to 77 ps, but the track
inputs behind hold buffers still stood at +4.9 ps at global route. With the
tail gates hung behind the lane's gate (r19d), the tree keeps each lane as
one branch and global route reached +42.0 ps. A tree built with a skew
limit of 90 ps in place of 30 ps was the same as r19c's (76.8 ps).

=========================  ==========  ==========
mW                         r19         r19d
=========================  ==========  ==========
Lanes' registers           24.45       22.44
Prototype unit             2.89        0.36
Sequencer                  1.98        0.28
Link receivers             1.16        0.27
Reduction trees            0.97        0.67
Banks' wrapper registers    0.48        0.13
Clock tree                 11.36       9.36
Power at the workload      121.9       112.2
Leakage                    1.80        1.82
=========================  ==========  ==========

Synthesis estimate
------------------

The gated netlist misses the synthesis estimate by 11 ps, at the lanes'
w x bm rows, where release 1.1 met it with 6 ps to spare. No path that the
gates touch is among the latest. The estimate moves with every redraw of
the netlist: the ungated RTL of release 1.1 gave -13, -19, -23 and -15 ps
with synthesis seeds 1 to 4, so its +6 ps was one draw of that spread.
Three syntheses of the gated RTL with more search missed by more:

==========================================  ==========
Synthesis                                   Estimate
==========================================  ==========
medium effort (the flow's)                  -11 ps
high effort, best of 4 tries                -33 ps
medium effort, best of 16 tries             -31 ps
medium effort, speed goal                   -17 ps
==========================================  ==========

The target stays open in ``signoff/pending`` (``synth-estimate``). Placed
setup at SS with ideal clocks is -21.5 ps, inside the -35 ps target, and the
tree and global-route repair close it, so it has the row ``place-slack``.

Run r20
-------

``RECORD=1 SIGNOFF_JOBS=6 THREADS=8 make signoff`` ran from a clean clone
of commit ``daeebe2`` with an empty ``build/``, beside a dry run of
continuous integration. The flow took 4.8 minutes to GDS and the whole
sign-off run 49.0 minutes at ``-j 6``. Its placed, routed and sign-off
figures equal those of trial r19d, whose RTL and flow it shares.

.. code-block:: text

   PASS  power        4 of 4 items passed, 2071 s
   PASS  ir           2 of 2 items passed, 2407 s
   PASS  mutants      2 of 2 items passed, 2801 s
   SIGNOFF PASS vtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   targets: power at the workload 112.2 mW (1.81 mW leakage) against 118.1 mW, met, pending row power-workload absent
   targets: routed setup at SS in both modes 49.1 ps against 35 ps, met, pending row route-margin absent
   12 passed, 0 failed

The record was written by this run, so it was not judged here. All 12 own
steps passed, the new check of the power and routed-margin targets among
them.

=================================  =============  ============  ============
Figure                             r16 (1.0)      r19           r20 (1.1)
=================================  =============  ============  ============
Synthesis estimate                 -71 ps         +6 ps         -11 ps
Placed setup at SS                 -55.9 ps       +31.4 ps      -21.5 ps
Setup at SS, functional            +21.6 ps       +50.5 ps      +49.1 ps
Hold at FF                         +6.1 ps        +1.9 ps       +2.8 ps
SLVT share                         22.1%          12.1%         11.0%
Power at the workload              118.1 mW       121.9 mW      112.2 mW
Leakage                            1.94 mW        1.80 mW       1.81 mW
IR drop VDD / VSS                  1.06 / 1.09%   0.98 /        1.04 /
                                                  1.09%         1.33%
Clock skew at the registers, SS                   42.4 ps       71.3 ps
(routed)
Accumulator loop, setup SS         +56.0 ps       +65.1 ps      +63.7 ps
Accumulator loop, hold FF          +42.7 ps       +40.1 ps      +40.9 ps
Mutants, all / control             27/30, 17/20   28/30,        29/30,
                                                  18/20         18/20
Coverage, lines / branches         99.4 / 98.1%   99.6 /        99.6 /
                                                  98.7%         98.5%
Synthesized / placed cells         112,922 /      117,504 /     115,268 /
                                   127,266        129,086       130,852
Registers                          25,938         28,741        28,765
Clock gate cells                                  58            125
Starting utilization               62.9%          67.2%         66.6%
=================================  =============  ============  ============

The placed slack is taken by ``make report`` on run r20's placement. Its
worst paths are the lanes' first-moment product and the prototype unit's two
multipliers from the accumulators, whose logic the gates did not change. The
synthesis redraw moved them, and the tree and global-route repair close
them with fewer SLVT cells than before. The placed figure stays inside the
-35 ps target, and the placed-slack check admits a negative figure only with
the pending row ``place-slack``, which now stands.

The VSS drop rose from 1.09% to 1.33%, at the clock buffer of bank 11 beside
the east bank column, within the 1.5% limit. The port registers' spread
about the mean clock arrival, which sign-off holds to 35.45 ps, is 29.7 ps
at SS.

In this draw of mutants, the reciprocal's digit-select mutant (now number
22) is caught by the case ``tc_bound`` on the lane clock gate testbench, and
a tail gate's test enable held low is set aside by sign-off's rule for scan
mode. The merger mutant survives as before, and the two argued control
mutants keep their verdicts.

Release run
-----------

``runs/signoff.csv`` of run r20 was committed (``ea697d8``), and
``signoff run signoff/vtx.toml --release -j 8`` ran on r20's build from a
checkout of that commit, alone on the machine. It took 32 minutes.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1860 s
           note: survivor 0 (all): rtl/vtx_merger.sv:91: '|offer' inverted, in the logic of u_merger.busy
           note: survivor 22 (all): rtl/vtx_proto_recip.sv:121: 'recip_extended[2*i +: 3] == 3'b011' stuck at 1, in the logic of u_proto.u_recip.out_two
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At the release bars the extra benches do not count, so the reciprocal
mutant survives there, and 28 of 30 mutants and 18 of 20 control mutants
were caught against bars of 26 and 14.

Continuous integration
----------------------

A dry run of ``.ci/run`` on commit ``4b6176e`` from a clean clone with an
empty home folder, beside run r20's sign-off and held to 6 cores
(``CI_CORES=6``), passed all 22 steps in 45.4 minutes.

Not checked
-----------

No test watches the new gates held open (``doc/verification.rst``), and the
power check is the only measure of their effect. The DRC deck judged 74 of
the die's 368 windows, as before. The scan capture mode is still untimed.
