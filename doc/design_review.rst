Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan. Each finding below was shown with a failing case.
The fix is now part of the block specification, and the last column names
the test or run that covers it. Testbench runs are named by their
``+test=`` argument, model tests by their name in ``model/test_model.py``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR1
     - high
     - Tc taken as 2 M2/M0 with M2 the sum of w p d\ :sup:`2` leaves out the
       weight in the exponent. Two vertices at +/-10 LSB of 50 tracks each
       at w = 100 have a true Tc of 13,863 against 200, so they never split.
     - Second moment (w p)(w d\ :sup:`2`), Tc = 2 ln2 x M2/M0 in the units
       of T.
     - Model tests ``test_tc_doubles_with_weight`` and
       ``test_pair_splits_at_tc``; testbench run ``review`` (case ``close_vertices``).
   * - DR2
     - high
     - Both halves of a split see the same tracks and keep the parent's Tc,
       so one vertex becomes 2, 4, 8 and 16 prototypes in four sweeps. A
       moment taken about a position that moved far in the sweep splits
       early.
     - The halves of a split are tested again only once they stand
       ``SEPARATION`` apart (see DR16), no split test while the sweep's
       shift is above a bound, and no split in the last sweep. The model
       sets the constants against a converging floating-point annealer. The
       first fix, a hold-off of two sweeps, was removed after RTL freeze
       because the separation rule already implies it. The halves start
       2 x ``DELTA`` apart, below ``SEPARATION``, so they cannot pass before
       the second sweep after their split.
     - Model tests ``test_one_vertex`` and ``test_two_vertex``; testbench
       run ``review`` (cases ``one_vertex`` and ``two_vertex``).
   * - DR3
     - high
     - The event budget counted no drain between the last Gibbs weight and
       the last accumulate, and was about 1,200 cycles short at 16
       prototypes.
     - A sweep is counted from the first to the last accumulate, exactly
       (384 / ``LANES``) x K. Turnaround and fill are reported beside it.
       The event bound under the split rule is 28,975 cycles.
     - Testbench runs ``workload`` and ``sweeps32`` (FIGURE lines against
       the limits, ``sweeps32`` at the bound), and the header check that
       sweep, turnaround and fill add up to the period.
   * - DR4
     - medium
     - A 16-prototype event ends and its assignment takes 6,144 cycles. A
       following one-prototype event ends sooner and would overwrite the
       single final vertex list.
     - The final list and statistics stay in the prototype unit and
       sequencer until the output assembler takes them, and no event starts
       before then.
     - Testbench run ``dr4``.
   * - DR5
     - high
     - A core reset in the middle of an anneal at K = 16 does not reach flops
       behind closed clock gates, and the accumulators keep sums that the
       next event adds onto.
     - Every clock gate in front of a register with a reset is enabled
       during reset, the first update of an entry in a sweep writes
       instead of adding, and the minimum reset length counts the gate
       latch.
     - Testbench run ``resets`` (reset in mid-anneal, then an exact event);
       four-state runs of the RTL and the synthesized netlist with no
       unknown control output after both resets, also with ``presetn``
       20 ns late, and every testbench run from unknown start values.
   * - DR6
     - high
     - The core reset falls just before an edge while link 0 offers the first
       beat. ``tready`` is still high, the router retires the beat, and the
       merger drops it and the rest of the packet.
     - Synchronous reset assertion and release, and a port-closed flag one
       cycle ahead of the logic reset ANDed into every ready and valid
       output.
     - Testbench run ``resets`` (reset asserted in each cycle of a transfer
       on each port).
   * - DR7
     - medium
     - A core reset at beat 10 of 49 of a result. The event builder sees the
       next packet appended to the cut one and cannot find its header.
     - ``res_tuser`` on the header beat, and a reset flag in the next
       header.
     - Testbench run ``resets`` (reset in mid-result, then a full result).
   * - DR8
     - medium
     - With no valid bit, 383 tracks become 384, one becomes two, and track
       384 of an over-long packet wraps onto word 0.
     - A valid bit in each 32-bit half, only valid tracks counted, an empty
       event as one beat with both bits clear, and no write after track 384.
     - Testbench run ``sizes`` (0, 1, 383, 384 and 385 tracks).
   * - DR9
     - medium
     - Cap 0 with a cooling factor of 1 or more never stops, cap 40 runs
       past the event budget, and a cooling factor of 0 divides by zero. A
       second slot's snapshot overwrites the configuration of the event in
       the first.
     - Range checks with ``apb_pslverr``, legal reset values, a stop at 32
       sweeps whatever the cap, and one configuration copy per slot.
     - Testbench run ``apb``.
   * - DR10
     - medium
     - The 550 ps logic budget left out OCV, and the accumulator loop is
       about 465 ps in RVT.
     - 520 ps for a local path and 500 ps across the die, LVT for the loop
       and lanes, stages recounted.
     - Placed timing at the slow corner with scan flops, clock gates, OCV
       and uncertainty (run r11a: -17.4 ps against the -35 ps target; run
       r13a: -63.5 ps, open), and sign-off's routed timing (run r13: +16.2 ps
       of setup at SS, accumulator loop +53.8 ps).
   * - DR11
     - medium
     - Utilization over the core less the keep-out gives 60.4% by sign-off's
       count, so the die would be about 4% too large.
     - Utilization is counted over the whole core, keep-out included.
     - The floorplan check reports the starting utilization.
   * - DR12
     - medium
     - The block took the whole 3% IR-drop budget, but the correlator's grid
       above it drops 1.3 to 2.7% on its own.
     - The block is held to 1.5% per rail.
     - Sign-off's IR-drop check, which adds 1.5 mW to each bank's own
       power. Run r13: 4.84% on VDD at the banks, open.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR13
     - high
     - With the second moment's LSB at 2\ :sup:`9`, weight-1 tracks at
       -15 and +15 give terms of at most 0.44, which round to 0. Tc is then
       0 and the pair is reported as one vertex, although its Tc is 312.
     - The second-moment scale follows the temperature of the sweep
       (sh2 = te - 1), which keeps every term below 2\ :sup:`31`.
     - Model test ``test_low_weight_pair``; testbench run ``review``
       (case ``weight1_15``).
   * - DR14
     - medium
     - Both links wait while the result link stalls. Round-robin takes the
       later event first, and a header that carries only the block's own
       event number is matched to the wrong event.
     - The correlator's 22-bit event identifier travels in the first track
       beat and returns in the result header.
     - Testbench run ``waiting`` (results matched by identifier).
   * - DR15
     - high
     - An asynchronously asserted reset makes ``trk0_tready`` fall inside the
       track router's setup window, so its flops disagree about a transfer.
     - Both edges of each reset pass through plain synchronizer flops, and
       the port-closed flag comes from a flop ahead of the logic reset.
     - Testbench run ``resets``; the constraints time the reset inputs into
       their synchronizers.
   * - DR16
     - medium
     - With a cooling factor of 0.98 the halves of a split stay close, pass
       the shift test and split again, so a two-vertex event reports four or
       more vertices.
     - Each prototype keeps its sibling's index and is tested again only
       after the two have once stood ``SEPARATION`` apart.
     - Model test ``test_slow_cooling``; testbench run ``review`` (case
       ``cool098``).
   * - DR17
     - medium
     - A slot that starts loading between two APB writes is annealed with a
       mixture of the old and new schedules.
     - Writes fill pending registers, and a commit checks the whole set and
       sends it at once.
     - Testbench run ``apb`` (configuration committed during an event).

Review of the pipeline of release 1.1
-------------------------------------

The lanes gained a stage in each phase, for the synthesis estimate and the
placed timing at 709 ps. A reader who had only the requirements and the
changed plan worked five cases through it: a sweep at 1 and at 16
prototypes, a split in the turnaround, the worst event of 32 sweeps and a
reset in the middle of a sweep. The cycle arithmetic, the broadcast order
after a split, the read-back of M1 and M2 and the event bound of 29,039
cycles were found correct. The findings below were fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR18
     - low
     - The budget table gave about 14 cycles of turnaround at 16
       prototypes, where 29 - K gives 13.
     - The table gives 13.
     - Unit bench of the engine (longest turnaround after a sweep of 16
       prototypes: 13 cycles).
   * - DR19
     - medium
     - The least gap between sweeps was given as 11 cycles in the lane
       pipeline and as 10 in the broadcast bus, while the lane reads te,
       sh2 and Z0 again up to stage 12.
     - One figure, 11 cycles, in the broadcast bus section, beside the gap
       of 50 cycles that the turnaround gives.
     - Lane unit bench, whose sweeps follow each other at the least gap. It
       fails with a gap of 10 and passes with 11.
   * - DR20
     - low
     - The plan said that phase 2 never reads the bus because the next
       sweep's positions are broadcast while the last track is in phase 2.
       The last term leaves 21 - K cycles before the next sweep's first
       word, so the reason was false.
     - The bus carries the next track while phase 2 works on the previous
       one, which is the reason.
     - Lane unit bench, with sh2 changing at every sweep and all 32 values
       of te.
   * - DR21
     - low
     - The buffer depth was given as 16 prototypes plus the reciprocal's
       latency, with no number.
     - 25 entries: 16 prototypes, the normalize stage and the eight stages
       of the reciprocal.
     - Lane unit bench at every K from 1 to 16.
   * - DR22
     - medium
     - The worst event of 32 sweeps had its old figure of 28,975 cycles
       removed, and the new bound had no measurement.
     - The bound is 29,039 cycles with 49 cycles a sweep besides the
       accumulates.
     - Testbench run ``sweeps32``, which grows at the split rule's limit,
       and the sweep check of sign-off.
   * - DR23
     - low
     - The 27 cycles of start and final update were not split, so the
       formula's constant could not be checked part by part.
     - The plan gives 12 cycles for the start and 15 for the final update.
     - Unit bench of the engine, whose six events fit the formula exactly
       at three and at six lanes.
   * - DR24
     - low
     - The lane's stage table said that every multiplier slice holds 2 to 5
       rows, while stage 4 reduces all 13 radix-4 rows of (w x bm) x
       d\ :sup:`2`.
     - The text names both kinds of multiplier, slices and carry-save
       radix-4 rows.
     - Synthesis estimate of each run, and the placed paths of run r17.
   * - DR25
     - medium
     - A reset in the middle of a sweep was described only for the
       accumulator. A term still in flight could reach the next event.
     - The lanes' clock gates are enabled in reset, so every valid bit of
       the lanes, the reduction trees, the accumulator and the prototype
       unit is cleared.
     - Testbench runs ``resets`` and ``resets +seed=5``, which reset the
       core at random times during events and compare the next results
       with the model.
   * - DR26
     - low
     - The outline was derived from the netlist of run r06, before the new
       stages, so the new netlist starts above 63% utilization.
     - The floorplan log gives the starting utilization of each netlist.
     - Floorplan of run r17.

Review of the release 1.3 ECO
-----------------------------

Release 1.3 adds the ``capped`` flag in header beat 0 bit [53] and revision
2 of ``ID`` by a metal-only ECO on release 1.2's routed layout (the plan's
"Metal-only ECO of release 1.3"). A reader who had only the requirements,
the plan's sections on the temperature schedule, the capped flag, the
floorplan, spare cells, clocking, scan and the ECO, and the interface worked
eight cases through the plan as it stood before the ECO script was written:
a capped event and a stop-ended one in turn, the cap and the stop
temperature ending the same sweep, 32 sweeps, a core reset in mid-event, a
temperature of 2\ :sup:`31` and above, back-pressure on header beat 0, the
new wires' lengths and the mix of each group. No RTL, testbench or script
was read for it. The findings below were fixed in the plan, the patch or
the ECO script before the ECO was run; the cases named are those of the
release 1.3 model (``model/gen_cases.py --release 1.3``), run by the
testbench's ``review`` run in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR27
     - high
     - The plan built ``emit_beat[53]``'s next value with an AOI21 of
       ``advance``, ``header0[53]`` and "phase not HEADER0", which gives
       the inverted flag in the HEADER0 beat and forces the bit to 1 while
       the beat is held under back-pressure.
     - NAND2 of ``advance`` and ``header0[53]``, then OAI21 with "phase not
       HEADER0" and the inverted old next value: old or (advance and
       HEADER0 and flag). All cells are in the group's mix.
     - Sign-off's equivalence of the ECO's netlist with the synthesis of
       the patched RTL; the ``review`` run's sequences
       ``capped_seq_cap``/``capped_seq_stop`` with the header beat held,
       and the result link's check that a beat is stable while not ready;
       fault ``beat_bit_dropped``.
   * - DR28
     - medium
     - The plan asserted that the temperature register holds T\ :sub:`n`
       of the last sweep at finish; the clocking section said that it is
       clocked once a sweep with no exception. CAP = 4 from 0x1000 to 0x100
       at a cooling factor of one half gives 1 from T\ :sub:`3` = 0x200 and
       0 from T\ :sub:`4`.
     - The plan states the load enable (launch, or the hand-over of a sweep
       that is not the last).
     - Cases ``capped_cap``, ``capped_cap_early``, ``capped_both``,
       ``capped_one_above`` and ``capped_one_equal``; fault
       ``capped_at_stop``.
   * - DR29
     - medium
     - The comparison T\ :sub:`n` <= T\ :sub:`stop` was rebuilt from pins B2
       and B3 of ``u_seq._3322_`` and a NOR2 of the top bits without
       showing that the top-bit guard is not merged into them; a
       temperature of 0x8000_0000 above a stop of 0x100 would read 0.
     - The plan names the two terms and the gates that drive them; the
       proof below rests on no claim about them.
     - Sign-off's equivalence of the ECO's netlist; cases ``capped_top``,
       ``capped_top_far`` and ``capped_top_stop``.
   * - DR30
     - medium
     - The ECO named no equivalence check, so every claim about release
       1.2's net names and polarities stood unchecked.
     - The ECO's own sign-off configuration proves the ECO's netlist
       against the synthesis of the patched RTL (``equiv``) and that
       synthesis against the patched RTL (``rtl``).
     - ``equiv`` and ``rtl`` of the release 1.3 sign-off.
   * - DR31
     - low
     - The XOR2 that moves the ID term from read bit 8 to bit 9 equals an
       OR only if the three decodes are exclusive and the STATUS/EVENTS
       term has true polarity.
     - The plan states both; the equivalence proof checks them.
     - Sign-off's equivalence of the ECO's netlist; the ``review`` and
       ``apb`` runs read ``ID`` (0x5654_0206); fault ``revision_one``.
   * - DR32
     - medium
     - The interface gave ``ID`` 0x5654_0106 and bits [63:53] = 0 in its
       tables, and 0x5654_0206 and bit 53 in its release 1.3 section, and
       said that all else was unchanged though two scan chains grow.
     - The patched interface's tables give the release 1.3 values; the
       difference section names the two chains, whose lengths the
       integration notes give.
     - Testbench checks of ``ID`` and of bits [63:54] = 0 from the table.
   * - DR33
     - medium
     - ``ev_capped`` crosses about 126 um (not 110) from the spine to the
       east strip, and the plan drove it from an INVx1.
     - The group's BUFx2 drives it.
     - Sign-off's slew and load limits on every net of the ECO's layout;
       setup at ``header0[53]`` in the ECO's own report
       (``eco_points.txt``).
   * - DR34
     - medium
     - The ready path from ``emit_advance`` to ``emit_beat[53]`` gains
       gates, and the plan gave no slack for it.
     - The ECO script reports that endpoint before and after.
     - ``eco_points.txt`` of the ECO stage, and sign-off's setup at SS.
   * - DR35
     - low
     - The four comparison nets gain a pin and about 7 um each, and the
       plan gave no slack at ``nx_last``.
     - The ECO script reports ``nx_last`` before and after.
     - ``eco_points.txt`` of the ECO stage, and sign-off's setup at SS.
   * - DR36
     - medium
     - The spare flops' scan-in paths may cross clock leaves, and each
       spare flop has only an inverted output, so each insertion flips its
       chain's parity.
     - Each spare flop is cut into its chain ahead of a chain flop on the
       same leaf net; the chain list of the ECO gives the new lengths.
     - Hold at FF into the two spare flops' and the next flops' scan
       inputs (``eco_points.txt``), sign-off's hold in shift mode, and the
       scan shift simulation of the ECO's netlist with the new chain list.
   * - DR37
     - low
     - The two clock-pin joins add load to two leaf nets, and the plan gave
       no latency or skew for them.
     - The ECO script reports the clock tree after the ECO.
     - Sign-off's clock checks and hold at FF on the ECO's layout.
   * - DR38
     - low
     - ``res_tdata[53]`` may change while ``res_tvalid`` is low, where
       release 1.2 gave 0, and the interface was silent on data without
       valid.
     - The interface states that data on the result link is meaningful
       only while ``res_tvalid`` is high, in both releases, as it already
       was for the header bits that hold an old event's values.
     - The result link's check that a beat is stable while valid and not
       ready; the testbench compares data only on accepted beats.
