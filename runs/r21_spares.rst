Runs r21 and r22: release 1.2, spare cells in the layout, and the ECO of release 1.3
===================================================================================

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
