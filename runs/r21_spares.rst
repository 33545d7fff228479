Runs r21 and r22: release 1.2, spare cells in the layout, and the ECO of release 1.3
====================================================================================

Release 1.2 is release 1.1 with 107 groups of spare cells placed after
detailed placement (the plan's "Spare cells"). Its RTL and testbench are
those of release 1.1. Release 1.3 is a metal-only ECO on release 1.2's
routed database (the plan's "Metal-only ECO of release 1.3"). Runs r21a to
r21d found how the flow closes timing with the spares in place, run r21e
tried the ECO and its sign-off configuration, and run r22 is ``make
signoff`` of both releases from a clean checkout.

Run r21a: the spares, flow otherwise unchanged
----------------------------------------------

The spare stage (``7_spares``) fills 1,284 free sites after detailed
placement; the placement itself, and its placed slack, are release 1.1's.
From the clock tree on, the tree builder, the repair and the router work
around the fixed spares. The flow's own routed report gave +15.4 ps at SS,
and sign-off's slack check +26.0 ps, below the +35 ps target (release
1.1: +49.1 ps).

The worst paths of that layout ended at registers whose data inputs hold
repair at the tree had buffered: some 6,900 hold buffers went in there.
Hold repair ran without a setup margin, while the setup repair before it
kept 30 ps in hand, so a hold buffer could take a path below that margin.

Runs r21b and r21c: more area for setup repair
----------------------------------------------

Setup repair was allowed to spend more area for each picosecond gained,
first at global route only (r21b) and then at the tree as well (r21c).
r21b gained nothing: +5.0 ps at global route. r21c routed at +45.0
ps by the flow's report, but with 28% SLVT cells, against the 15% target
(release 1.1: 11.0%). Both were dropped.

Run r21d: hold repair that keeps the setup margin
-------------------------------------------------

Hold repair at the tree now keeps the 30 ps setup margin of the setup
repair before it, and the hold pass at global route keeps 35 ps
(``flow/cts.tcl``, ``flow/groute.tcl``). The same netlist and spares gave +44.1 ps at global route, +31.3 ps
routed by the flow's report,
hold +3.6 ps, and 10.6% SLVT of 131,485 cells. Sign-off's slack and power
checks on that layout (``--only slack,power``) gave setup +50.4 ps at SS,
hold +3.0 ps at FF, and 111.2 mW at the workload with 1.77 mW leakage. The
flow change was committed (``8f7c448``). Two runs of this flow at 7 and 8
threads gave the same routed layout.

Run r21e: the ECO on a routed layout with spares
------------------------------------------------

On a routed layout with spares built before the flow change of r21d,
``flow/eco.tcl`` took 12 spares of groups ``spare_c05r01``,
``spare_c11r00`` and ``spare_c06r00`` and one tie net, changed 32 nets, and
routed them incrementally with 0 router violations in a few seconds.
Sign-off's frozen check against the layout before the ECO counted 0 cells
added, removed, moved and resized, and 33 nets rerouted; its equivalence of
the ECO's netlist with the synthesis of the patched RTL, the RTL check of
that synthesis and the structure check passed (``--only
frozen,equiv,rtl,structure``). The goal on rerouted nets was then set at 40
in ``signoff/vtx_eco.toml``.

On that trial the testbench of release 1.3 had its capped-flag test as a
thirteenth run beside the twelve of release 1.2, and sign-off's design
check failed it, since the locked limits allow twelve runs. The capped
cases and sequences now run inside the ``review`` run, and the five faults
planted in the patched sources (flag inverted, flag also set at the stop
temperature, header register never loaded, beat bit dropped, ID revision
left at 1) each fail the testbench.

Run r22: make signoff of releases 1.2 and 1.3
---------------------------------------------

``RECORD=1 make signoff`` ran from a clean clone of commit ``0d62f24`` with
an empty ``build/`` and an empty home folder. A first such run (r22a) was
stopped by hand in its sign-off phase, after release 1.2's sign-off had
ended ``SIGNOFF PASS``, so none of its own steps ran; run r22 repeated it
from the start. The two builds gave the same routed DEF of release 1.2 and
the same DEF of release 1.3, byte for byte.

The flow took 5.0 minutes to release 1.2's GDS (8 threads), the patched
sources' synthesis 0.2 minutes and the ECO 1.9 minutes. The two whole
sign-off runs then ran side by side at ``-j 4`` each.

Release 1.2 ended ``SIGNOFF PASS vtx: 27 passed`` 
(lock not applicable, since the clone stood outside the project's folder;
record written, so not compared):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        14 of 14 items passed
   SIGNOFF PASS vtx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +50.4 ps at SS (both modes' worst; shift +453.8 ps), +153.8 ps at TT
and +197.8 ps at FF; hold +3.0 ps at FF, +8.5 ps at TT and +12.7 ps at SS;
111.2 mW at the workload with 1.77 mW leakage; static IR drop 1.21% on VDD
and 1.18% on VSS; 131,485 placed cells, 0 router violations; 29 of 30 and
18 of 20 control mutants; lines 99.6% and branches 98.5%. These equal run
r21d's sign-off figures, since the layout is the same.

Release 1.3's sign-off ended ``SIGNOFF PASS vtx_eco: 29 passed`` (lock not
applicable, record written). Both runs together took 173.5 minutes, since
the ECO's run also drew mutants and planted five faults in copies of the
project, while the other ran beside it.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        19 of 19 items passed
   PASS  faults       5 of 5 items passed
   SIGNOFF PASS vtx_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

The frozen check found 0 changes to release 1.2's base layers, pins, pin
order, outline and ports; 0 cells added, removed, moved or resized; and 34
nets rerouted (the ECO script changed 32). Setup +50.4 ps at SS (release
1.2's worst path, away from the ECO), +153.0 ps at TT and +198.2 ps at FF;
hold +3.0 ps at FF; 111.2 mW at the workload with 1.77 mW leakage; IR drop
as release 1.2's. The ECO's own report (``eco_points.txt``) gave, routed,
+60.3 ps at ``nx_last`` (+67.1 before), +165.5 ps at ``emit_beat[53]``
(+226.5 before), +93.9 ps at the flag register and +256.3 ps at
``header0[53]``, and hold of +18.7 and +29.4 ps into the two spare flops'
scan inputs. Each fault was caught by a testbench run: the flag at the stop
temperature by ``sweeps32``, the others by ``workload``, and ``ID``'s
revision by ``resets`` and ``review``.

All 19 steps of ``make signoff`` passed: on release 1.2 the targets
(111.2 mW, +50.4 ps), the floorplan, scan and spare check (73 checks;
farthest logic cell 13.4 um from a group), SLVT 10.6% of 131,485 cells, the
sweep check, the loop report (+50.6 ps setup at SS, +24.3 ps hold at FF),
the scan shift, the four-state runs and the views; on release 1.3 the same
targets, the spare and chain check with the 12 spares taken (chains 8 and
14 at 1,885 and 1,886 flops, every chain shifting), the sweep check, the
loop report (the same figures) and its views, whose LEF equals release
1.2's.

The release run of release 1.2, ``signoff run signoff/vtx.toml --release
-j 4`` on the same build from a clone of commit ``f2d4e33`` beside the
locked limits, ended ``SIGNOFF PASS vtx: 29 passed``, its lock and record
checks included. The first release run of release 1.3, ``signoff run
signoff/vtx_eco.toml --release -j 8`` from a clone of commit ``b557563``,
which adds the ECO's record, had passed 24 checks and failed none after 80
minutes, when it was stopped with its clock, constraint, goal, fault and
record checks not ended. It was run again on the same build from a clone
of commit ``0908386`` (the same layout inputs and record), alone on the
machine, and ended in 90 minutes:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 323 s
   PASS  equiv        6 of 6 items passed, 2084 s
   PASS  bench        16 of 16 items passed, 2492 s
   PASS  mutants      2 of 2 items passed, 3698 s
   PASS  rtl          7 of 7 items passed, 3774 s
   PASS  goals        19 of 19 items passed, 0 s
   PASS  faults       5 of 5 items passed, 1568 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vtx_eco: 31 passed; not applicable: antenna, rebuilt, levels

The other 23 checks passed as in the sign-off of run r22. At the release
bar only the top-level testbench counts, so the reciprocal mutant that the
extra benches catch survives there: 28 of 30 mutants and 18 of 20 control
mutants were caught (bars 26 and 14), and each of the five faults failed
the testbench (``sweeps32``, ``workload`` and ``apb``). The recorded
figures equal run r22's (setup +50.4 ps, hold +3.0 ps, 111.22 mW).

DRC windows of the ECO's wires
------------------------------

Sign-off's DRC judged 74 of the die's 368 windows in its default draw,
which included the windows around the three spare groups that the ECO
used. Three further draws, ``signoff run signoff/vtx_eco.toml --only drc
--seed N`` for N = 1, 2 and 3, each with its own ``--out``, ran on the
build of run r22a, whose ECO DEF is byte for byte run r22's; each ended
``PASS drc`` with 0 violations. ``scripts/eco_drc_windows.py`` read the
routed segments of the 32 changed nets from the DEF and the clip of every
judged window: 56.6% of their 777.6 um of wire lay in a window of the
default draw, and 83.3% in one of the four draws. The windows and the share
of each net are in ``runs/eco_drc_windows.txt``. The new nets were drawn
almost whole; the rest lies on release 1.2's nets that the ECO joined with
a new pin. Read against the windows of release 1.2's own sign-off (run r22a),
whose GDS lacks the ECO's wires, the script found 10.5% and exited 1, so
it fails where the new wires were not drawn.

