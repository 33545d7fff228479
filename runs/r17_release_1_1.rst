Runs r17 and r18: release 1.1, the RTL re-pipelined for its clock
=================================================================

Release 1.0 met setup only after the clock tree and global route had
repaired its paths with SLVT cells: its synthesis estimate missed the 709 ps
period by 71 ps, its placed slack was -55.9 ps, and its routed margin +21.6
ps at SS with 22.1% SLVT cells. Release 1.1 cuts the long paths in the RTL
where they start. The outline stays the frozen 225.18 x 150.12 um, now set
as constants in the floorplan script.

Synthesis estimate
------------------

The synthesis estimate of release 1.0 missed the 709 ps period by 71 ps.
Each cut below was judged by the estimate first, in synthesis runs of about
15 seconds, and the larger steps by a placement. The estimate moves by 10 to
20 ps between runs of a changed text, because any change re-draws the whole
netlist, so a cut was kept only for a path that the estimate had named as
its latest.

==============================================  ==========  ============  ==========
Step                                            Estimate    Area (um2)    Latest path
==============================================  ==========  ============  ==========
release 1.0 RTL                                 -71 ps      18,092        lane t2 rounding
t2 sum and exponent add registered (+1 stage    -66 ps      18,453        lane t0 slice
each phase)
t0, u and interpolation in two slices           -51 ps      18,628        lane exponent rows
Booth digits of w x bm a cycle ahead            -34 ps      18,730        lane P u slices
P u and t2 in slices of 5 bits, G x R of 4      -28 ps      18,958        track-link ready
bits (commit 6d264f3)
exponent rows folded to 13 (commit 8898809)     -25 ps      19,226        lane t2 slices
ports and prototype unit merged                 -41 ps      19,390        lane t2 slices
t2 in carry-save radix-4 rows (607ab1f)         -24 ps      19,323        prototype update
output assembler merged (60b778b)               -16 ps      19,222        assembler weight
assembler weight in radix-4 rows (438963b)      met, 0 ps   19,258        constant unit
prototype unit and constant unit (b98fd92)      met, +6 ps  19,274        prototype multiplier
==============================================  ==========  ============  ==========

A first version that split every multiplier into slices of 2 to 5 bits with
an extra stage for the pairs reached -33 ps, but took 21,546 um2 (+19%) and
75.1% starting utilization, which left a spine of 7.5 um between the lane
bands. It was dropped for the cuts above, which cost 6.5% of area.

Trial layouts
-------------

==========  ===========  =========  ===========  ==========  ==========  ==========
Trial       Commit       Placed     Clock tree   Global      SLVT        Starting
                         WNS        setup        route       share       utilization
==========  ===========  =========  ===========  ==========  ==========  ==========
r17a        6d264f3      -37.1 ps                                        66.1%
r17b        607ab1f      +31.4 ps   +10.1 ps     +16.1 ps    9.4%        67.3%
r17c        6cb17f3      -3.2 ps    -1.5 ps      +47.1 ps    12.4%       67.1%
r17d        b98fd92      +31.4 ps   +9.3 ps      +45.8 ps    12.1%       67.2%
==========  ===========  =========  ===========  ==========  ==========  ==========

Setup is at SS with ideal clocks at placement and with the tree after it.
The placed paths of r17a were the exponent's carry-save rows (15 rows in six
levels) and the prototype unit's multipliers, which the next commits cut.
r17b repaired setup 10 ps past zero after the tree and 15 ps after global
route, as in release 1.0. r17c and r17d repair 30 and 40 ps past zero, for
the routed target of +35 ps, and keep the SLVT share near 12%. The SLVT
share here counts the global route's cells.

Run r17
-------

``RECORD=1 SIGNOFF_JOBS=6 THREADS=8 make signoff`` ran from a clean clone of
commit ``b98fd92`` with an empty ``build/``. The flow took 6.8 minutes to
GDS and the whole sign-off run 77.6 minutes at ``-j 6``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1768 s
   PASS  power        4 of 4 items passed, 2638 s
   PASS  ir           2 of 2 items passed, 3600 s
       drop/VDD 0.98029 % (at most 1.5), 6.86 mV at clkbuf_leaf_70_g_lane_3__u_lane__03103_
       drop/VSS 1.0933 % (at most 1.5), 7.65 mV at clkbuf_leaf_65_g_lane_3__u_lane__03103_
   PASS  drc          3 of 3 items passed, 4362 s
       note: the deck ran on 74 of the die's 368 windows; --seed draws others
       note: 76394 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4624 s
   SIGNOFF PASS vtx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check did not apply because the clone stood outside the folder that
holds the locked limits; run r18 and the release run were given them. Two
of the project's own scripts failed after the sign-off verdict:

- The floorplan check still held the starting utilization within 1.5 points
  of 63%, the sizing rule of the RTL freeze, and the new netlist starts at
  67.2% in the frozen outline. The check now tests that the die is the
  frozen outline and holds the starting utilization at 70% or less, so that
  the placed design stays within 75%. Its test plants a die two sites wider.
- The four-state check's planted fault, the reset of the result valid
  register removed, no longer showed at ``res_tvalid``, because the port
  now takes its valid from a flop of its own with its own reset. The planted
  fault now removes the reset of the framing flops, and the check reports
  unknown ``res_tlast``.

Both fixes are in commit ``e207262``, which changes no input of the layout.

=================================  =============  ============  ============
Figure                             r16 (1.0)      r17           r18 (1.1)
=================================  =============  ============  ============
Synthesis estimate                 -71 ps         +6 ps         +6 ps
Placed setup at SS                 -55.9 ps       +31.4 ps      +31.4 ps
Setup at SS, functional            +21.6 ps       +50.5 ps      +50.5 ps
Hold at FF                         +6.1 ps        +1.9 ps       +1.9 ps
SLVT share                         22.1%          12.1%         12.1%
IR drop VDD / VSS                  1.06 / 1.09%   0.98 /        0.98 /
                                                  1.09%         1.09%
Power at the workload              118.1 mW       121.9 mW      121.9 mW
Leakage                            1.94 mW        1.80 mW       1.80 mW
Accumulator loop, setup SS         +56.0 ps       +65.1 ps      +65.1 ps
Accumulator loop, hold FF          +42.7 ps       +40.1 ps      +40.1 ps
Mutants, all / control             27/30, 17/20   28/30,        28/30,
                                                  18/20         18/20
Coverage, lines / branches         99.4 / 98.1%   99.6 /        99.6 /
                                                  98.7%         98.7%
Turnaround / 32-sweep event        27 / 28,975    28 / 29,039   28 / 29,039
Synthesized / placed cells         112,922 /      117,504 /     117,504 /
                                   127,266        129,086       129,086
Registers                          25,938         28,741        28,741
Starting utilization               62.9%          67.2%         67.2%
=================================  =============  ============  ============

Power rose by 3.8 mW with the 2,803 registers of the new stages and their
clock load. The banks stayed at 65.1 mW, and leakage fell with the SLVT
share. No reduction was tried in this release, so the target stays open on
the pending list (``power-workload``).

The mutant draw changed with the RTL. Two of 30 survive: the merger
granting a cycle earlier, as before, and the prototype reciprocal's ``two``
digit select stuck on, which is new and has no better test yet. Two of the
20 control mutants survive, both argued in the verification notes. The lane
clock gate held enabled is now caught by the lane clock gate testbench.

Run r18
-------

``RECORD=1 SIGNOFF_JOBS=4 THREADS=8 make signoff`` ran from a clean clone of
commit ``e207262`` with an empty ``build/``, beside the release run below, so
its sign-off took 110.3 minutes at ``-j 4``. The flow rebuilt the routed DEF
of run r17 bit for bit (SHA-256 ``e6f69403...``), and every figure of the
sign-off report equals r17's. The lock check ran this time.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3244 s
   PASS  drc          3 of 3 items passed, 6227 s
   PASS  mutants      2 of 2 items passed, 6586 s
   SIGNOFF PASS vtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own scripts then ran. The floorplan and scan targets, the
SLVT share (12.1% of 129,086 cells), the sweep check, the loop report (SS
setup +65.1 ps, FF hold +40.1 ps), the excerpts, the scan shift through all
16 chains, the testbench runs from unknown start values and the hand-off
views passed. The four-state check itself passed 4 of 4, but the step around
it failed: it did not recognize the new verdict line of the planted fault,
'RTL without the framing reset', and ``make signoff`` exited 2. Commit
``0ff529e`` reads that line, and the fixed step passed on the build of run
r18. No ``make signoff`` with that commit has run yet, so the target of one
run in which every own script passes is not met by a single run.

Release run
-----------

``signoff run signoff/vtx.toml --release -j 4`` ran on the build of run r17,
whose routed DEF and sign-off figures are those of run r18, from 20:40 to
22:34 beside run r18. It ended ``SIGNOFF PASS vtx: 29 passed``, with the
lock and record checks. The release bars count the top-level testbench
alone, so the lane clock gate mutant survives there: 28 of 30 mutants and 17
of 20 control mutants were caught, against bars of 26 and 14.

Continuous integration
----------------------

``make ci`` now runs its steps side by side within the machine's cores, and
shares the flow's built files and the routed netlist between steps. A dry run
of commit ``357ab04`` from a clean clone with an empty home folder took 27.8
minutes, against 70 minutes for release 1.0, while run r17 was on the same
machine. Three of its steps failed, the floorplan check, its test on a good
floorplan and the four-state check, for the two causes that commit
``e207262`` fixed; both fixed checks passed on their own afterwards, and run
r18 ran them again in ``make signoff``.
