Inverurie-VTX block specification
=================================

Inverurie-VTX is one instance of the correlator's deterministic-annealing
vertex clusterer. It takes an event of up to 384 tracks from either of two
track links, anneals up to 16 prototype vertices against the tracks, and
sends the vertex list and each track's vertex index on the result link. The
correlator deals events to its instances in turn at up to 1 MHz. The block
comes in two speed grades of one layout (see Speed grades). At 1.41 GHz the
correlator places 24 instances, so an instance must accept a new event every
24 us, which is 33,840 cycles. At 1.5 GHz it places 23, and an instance must
accept one every 23 us, which is 34,500 cycles.

The ports, packet formats, registers and reset behaviour are given in the
Inverurie-VTX interface specification. This document gives the
function, the number formats, the pipeline and its cycle budget, the
floorplan and the clocking. The bit-exact reference model in ``model/``
implements every formula below, and the testbench compares the block with it.

Block parameters
----------------

============================  ==========  ===================================
Parameter                     Value       Note
============================  ==========  ===================================
``LANES``                     6           3 is also legal; must divide 6
Tracks per event              384         64 per lane at six lanes
Prototypes                    16          indices 0 to 15
Track banks                   12          ``fakeram7_64x28``, six per slot
Event slots                   2           one loads while the other anneals
Sweeps per event              1 to 32     APB cap, and never more than 32
============================  ==========  ===================================

Normal operation
----------------

An event packet is granted to one track link for its whole length and is
written into the free event slot. Valid track n goes to bank n mod 6, word
n div 6. When loading ends, the slot waits until the engine is free and is
then annealed. Slots are annealed and sent in arrival order.

Annealing starts from one prototype at z = 0. Each sweep runs every track
slot of the event against every prototype, at one temperature, and sums
three moments per prototype. At the end of the sweep the prototype unit moves
each prototype to the weighted mean of its tracks, and splits a prototype
whose critical temperature lies above the next temperature. The temperature
is then multiplied by the cooling factor. Annealing stops after the sweep in
which the temperature is at or below the stop temperature, or after the
sweep that reaches the sweep cap.

The output assembler then takes the final vertex list and statistics, sends
the header and one beat per vertex, and reads the slot's banks to give every
track the index of its nearest vertex. The engine starts the next event as
soon as the vertex list has been taken.

Number formats
--------------

All quantities are integers. The units of a track and a prototype are those
of the track's z0 (0.1 mm).

=================  ======================  ==============================================
Quantity           Format                  Meaning
=================  ======================  ==============================================
z\ :sub:`i`        signed 12 bits          track z0
w\ :sub:`i`        unsigned 8 bits         track weight; 0 for a masked track slot
y\ :sub:`k`        signed 12 bits          prototype position
d                  signed 13 bits          z\ :sub:`i` - y\ :sub:`k`, at most 4,095 in size
E                  unsigned 32 bits        w d\ :sup:`2`, the track's energy against k
T                  unsigned 32 bits        temperature, in the units of E; never 0
C                  unsigned 32 bits        outlier cutoff, in the units of E
c                  unsigned 16 bits        cooling factor, c / 2\ :sup:`16`, 1 to 65,535
G                  unsigned 17 bits        Gibbs weight, G / 2\ :sup:`16`, at most 1.0
Z                  unsigned 21 bits        partition function, same scale as G
P                  unsigned 16 bits        posterior p, P / 2\ :sup:`16`
t0, t1, t2         31 bits                 moment terms, t1 signed
M0, M1, M2         40 bits                 moment sums per prototype, M1 signed
=================  ======================  ==============================================

Two helper operations are used throughout.

- ``rne(x, s)`` divides the signed integer x by 2\ :sup:`s` and rounds to
  nearest, ties to even. For s = 0 it returns x.
- ``recip(v)`` takes a positive integer v, finds its leading one at bit
  e = floor(log2 v), forms the 16-bit mantissa
  n = v >> (e - 15) for e >= 15 and n = v << (15 - e) otherwise, and returns
  R = floor((2\ :sup:`31` - 1) / n) together with e. R lies between 32,768
  and 65,535, and 1/v is close to R x 2\ :sup:`-16-e`.

Inverse temperature
~~~~~~~~~~~~~~~~~~~

The sequencer computes the inverse temperature of each sweep from T as a
mantissa and a shift. With te = floor(log2 T) and the normalized
T\ :sub:`n` = T << (31 - te),

- bm = floor((2\ :sup:`47` - 1) / T\ :sub:`n`), between 32,768 and 65,535,
- beta is close to bm x 2\ :sup:`-16-te`,
- the second-moment shift is sh2 = max(te - 1, 0).

Gibbs weight
~~~~~~~~~~~~

For an energy E the Gibbs weight G = gibbs(E) is 2\ :sup:`-a` with
a = beta E, evaluated as follows.

1. A = E x bm (48 bits) and a12 = A >> (te + 4). a12 holds a with 12
   fractional bits.
2. If a12 >= 2\ :sup:`16` (a >= 16), G = 0.
3. Otherwise split a12 into the integer part ai = a12[15:12], the table index
   j = a12[11:6] and the remainder r = a12[5:0].
4. m = TAB[j] - ((DIF[j] x r + 32) >> 6), with
   TAB[j] = round(2\ :sup:`16` x 2\ :sup:`-j/64`) for j = 0 to 64 and
   DIF[j] = TAB[j] - TAB[j+1]. TAB[0] is 65,536, and DIF never exceeds 707.
5. G = m >> ai.

The outlier term of a sweep is Z0 = gibbs(C). It is the same for every track,
and the sequencer computes it once per sweep.

Partition function and posterior
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For track i, Z = Z0 + sum over k of G\ :sub:`k`. Z is below 17 x 2\ :sup:`16`,
so it fits 21 bits. If Z = 0 every posterior of the track is 0. Otherwise
(R, e) = recip(Z) and, for each k,

    P\ :sub:`k` = (G\ :sub:`k` x R) >> e.

P always fits 16 bits, because G is at most Z and at most 2\ :sup:`16`, and
R is at most floor((2\ :sup:`31` - 1) / 2\ :sup:`15`) = 65,535.

- For e <= 15 the mantissa is exact, n = Z x 2\ :sup:`15-e`, so
  G x R <= Z x R <= (2\ :sup:`31` - 1) x 2\ :sup:`e-15`, and
  P <= floor((2\ :sup:`31` - 1) / 2\ :sup:`15`) = 65,535.
- For e = 16, G x R <= 2\ :sup:`16` x 65,535, so P <= 65,535.
- For e >= 17 the same product gives P below 2\ :sup:`15`.

No limit is therefore applied. The model asserts that every posterior is
below 2\ :sup:`16`.

Moment terms
~~~~~~~~~~~~

For each track i and prototype k, with P = P\ :sub:`k`, d and E as above:

=====  ===============================  =================  =====================================
Term   Value                            LSB                Range
=====  ===============================  =================  =====================================
t0     w x P                            2\ :sup:`-16`      below 2\ :sup:`24`, exact
t1     rne(w x P x d, 6)                2\ :sup:`-10`      below 2\ :sup:`30` in size
t2     rne(w x P x E, sh2)              2\ :sup:`sh2-16`   below 2\ :sup:`31`
=====  ===============================  =================  =====================================

The second moment is (w p)(w d\ :sup:`2`), because the weight sits in the
exponent. Its scale follows the temperature. A nonzero G needs
a12 < 2\ :sup:`16`, so E < 2\ :sup:`te+5`, and with w P < 2\ :sup:`24` the
product w P E stays below 2\ :sup:`te+29`. The shift sh2 = te - 1 then leaves
t2 below 2\ :sup:`30` after rounding. A fixed scale would not do: at an LSB of
2\ :sup:`9`, weight-1 tracks 15 LSB from their prototype give terms of 0.44,
which round to 0, and such a pair of vertices would never split.

Moments
~~~~~~~

M0, M1 and M2 of prototype k are the sums of t0, t1 and t2 over all 384
track slots of the sweep. A term is below 2\ :sup:`31` in size, so 384 of them
stay below 2\ :sup:`40` and the sums are exact. Because the sums are exact,
they do not depend on the order in which the lanes deliver the terms.

Prototype update
~~~~~~~~~~~~~~~~

At the end of a sweep each prototype k with M0 > 0 is updated. A prototype
with M0 = 0 keeps its position and is not split.

1. (R0, e0) = recip(M0).
2. The shift is s = rne(M1 x R0, 10 + e0), which is close to
   M1/M0 in LSB of z, and the new position is
   y' = clamp(y + s, -2048, 2047).
3. The critical temperature is Tc = 2 ln2 x M2 x 2\ :sup:`sh2` / M0 in the
   units of T. It is compared with the next temperature without division.
   With V = M2 x R0 and TS = (T\ :sub:`next` x 47,274) >> 16, which is
   T\ :sub:`next` / (2 ln2), the Tc test passes when
   (V << sh2) > (TS << (16 + e0)).

Doubling every weight doubles M2/M0 and so doubles Tc. Two tracks of weight
w at +d and -d about a prototype give M2/M0 = w d\ :sup:`2`, so they split when
T\ :sub:`next` falls below 2 ln2 w d\ :sup:`2`.

Split rule
~~~~~~~~~~

The two halves of a split see the same tracks and inherit the parent's Tc,
so a bare Tc test would split them again in the next sweep. Each prototype
entry therefore carries a sibling index and a separated flag. At the end of
every sweep, in index order, each prototype's separated flag is first set if
it has no sibling or if its old position and its sibling's old position
differ by at least ``SEPARATION``. Old positions are those at the start of
the sweep. The flag stays set until the prototype splits again. The
prototype is split when all of these hold:

- the sweep is not the last of the event;
- fewer than 16 prototypes exist, counting those appended earlier in this
  pass;
- M0 > 0 and the Tc test passes;
- the size of its shift s in this sweep is at most ``SHIFT_BOUND``;
- its separated flag is set.

A split prototype keeps index k at clamp(y' - ``DELTA``) and appends a new
prototype at the next free index at clamp(y' + ``DELTA``). Both get each
other's index as sibling and a clear separated flag. The first prototype of
an event starts at y = 0 with no sibling.

The constants are set by the reference model against a floating-point
annealer that converges at each temperature:

==================  =====  =============================================
Constant            Value  Unit
==================  =====  =============================================
``DELTA``           16     LSB of z
``SHIFT_BOUND``     2      LSB of z
``SEPARATION``      64     LSB of z
==================  =====  =============================================

``DELTA`` must stay below about 28 LSB, or the halves of a close pair of
low-weight vertices (weight 3 at +/-5) move out of reach of every track.

The separation rule also holds the halves of a split back for a sweep, so
no hold-off of its own is needed. Because ``SEPARATION`` exceeds
2 x ``DELTA``, the halves start closer than ``SEPARATION``. In the sweep
after the split their old positions are the split positions, so the test
fails, and it can pass no earlier than the second sweep after the split. A
hold-off of two sweeps would therefore never decide a split, and the block
has none. It follows that a prototype splits at most every second sweep, so
the earliest sweep that can run with 16 prototypes is sweep 7, counting the
first sweep as 0. In
practice a prototype splits about every third sweep, and an event reaches 16
prototypes after about ten sweeps, and only when its vertices are well
separated and nested.

Temperature schedule
~~~~~~~~~~~~~~~~~~~~

Sweep 0 runs at T\ :sub:`0`, the slot's start temperature. Each later
temperature is T\ :sub:`n+1` = max((T\ :sub:`n` x c) >> 16, 1). Sweep n is
the last when T\ :sub:`n` <= T\ :sub:`stop` or n + 1 equals the sweep cap (at
most 32). Positions are still updated after the last sweep, with no split.

Choosing a schedule. The reference model follows a floating-point annealer
that converges at each temperature only when the schedule gives the halves
of a split time to settle. For events of four or more vertices, use a
cooling factor of 0.8 or more (0.9 or more for positions within 3 LSB). Set
T\ :sub:`0` to at least the largest w z\ :sup:`2` / 8 of the event, or far
tracks never reach the first prototype. Choose c also so that
T\ :sub:`0` c\ :sup:`CAP-1` lies below 2 ln2 w d\ :sup:`2` of the closest
pair that must be separated (weight w at +/-d from the pair's midpoint). The
outlier term also steers the annealing. For multi-vertex events set C to
16 T\ :sub:`0` or more, so that the outlier term stays near 0 in every sweep.
The outlier flag is then rarely set.

Output assignment
~~~~~~~~~~~~~~~~~

Each track i of the event gets the index of the final prototype with the
smallest distance between z\ :sub:`i` and y\ :sub:`k`, the lowest index on a tie. The track is
an outlier when w\ :sub:`i` x d\ :sup:`2` > C for that prototype, since that
is where the outlier term has the highest posterior.

Capped flag (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 reports why the annealing ended, in header beat 0 bit [53]
(the interface's release 1.3 difference). The sequencer decides that sweep n
is the last in its ``nx_last`` register from three terms: T\ :sub:`n` <=
T\ :sub:`stop`, n + 1 >= ``CAP``, and n = 31. ``capped`` is 1 exactly when
the first term is false on the last sweep, since one of the other two must
then have ended it; when the first term is true the flag is 0, whatever the
cap terms say.

The temperature register holds T\ :sub:`n` of the last sweep from that
decision until the event's finish: its gate opens at launch and once a
sweep, but its load enable is launch, or the sweep's hand-over when that
sweep is not the last, so on the last sweep it keeps T\ :sub:`n`; it
reloads only at the next event's launch. The stop temperature is
the event's copy, loaded at launch. So the result register, which the
sequencer clocks once at finish through its result gate, takes
``ev_capped`` = not (``temperature`` <= ``stop_temperature``) straight from
the two registers that ``nx_last`` compares, with no register of its own in
between. The assembler copies ``ev_capped`` into header bit 53 with the rest
of the header when it takes the event (``ev_take``), and sends it in the
first header beat. The flag has no reset: like the other result fields it
is written at every finish before it is read, and a core reset discards
any event whose result was not yet taken.

A commit that changes ``CAP`` while an event anneals does not reach that
event, whose slot copied the committed set when it started loading.

Cycle budget
------------

A sweep is the (384 / ``LANES``) x K cycles from its first accumulate to its
last, one accumulate per cycle, for K prototypes. The turnaround runs from
the last accumulate of a sweep to the first Gibbs weight of the next. The
fill runs from that Gibbs weight to the next first accumulate.

=====================================  =================  ===================
Term                                   Cycles             Limit
=====================================  =================  ===================
last accumulate to prototype unit      1
prototype unit                         14 or fewer
broadcast registers                    2
lane front end to first Gibbs weight   12 or fewer
turnaround at one prototype            29 or fewer        32
turnaround at 16 prototypes            13                 32
fill                                   K + 21 or fewer    K + 25
=====================================  =================  ===================

Prototype 0 becomes final K - 1 cycles before the last accumulate, so the
turnaround shrinks as K grows. The fill limit of K + 25 is the one that the
testbench applies to the header's count. The unit bench of the engine measures a
turnaround of 29 - K cycles after a sweep of K prototypes (28 at one
prototype, 13 at 16) and a fill of K + 21 cycles, at three lanes as at six.
The header counts the last accumulate in both the sweep and the turnaround,
so each sweep after the first adds its turnaround less one cycle. The start,
from the first broadcast word to the first Gibbs weight, and the final
update after the last accumulate add 27 cycles together, 12 for the start
and 15 for the final update. An event of N
sweeps with K\ :sub:`s` prototypes in sweep s therefore takes

    sum over s of ((384 / ``LANES``) x K\ :sub:`s` + K\ :sub:`s` + 21)
    + sum over s < N - 1 of (28 - K\ :sub:`s`) + 27

    = (384 / ``LANES``) x sum K\ :sub:`s` + K\ :sub:`N-1` + 49 N - 1 cycles.

The split rule sets the largest sum. A prototype splits at most every second
sweep, so K\ :sub:`s` is at most 2 K\ :sub:`s-2`, and never more than 16.
The fastest growth is 1, 2, 2, 4, 4, 8 and 8 prototypes in sweeps 0 to 6,
then 16 in the remaining 25 sweeps, which sums to 429. At six lanes an event
of 32 sweeps then takes at most

    64 x 429 + 16 + 49 x 32 - 1 = 27,456 + 1,583 = 29,039 cycles,

against 33,800. The testbench run ``sweeps32`` grows exactly this fast. The
totals that the unit bench of the engine prints for its six events also fit
the formula exactly, at six and at three lanes. With three lanes the same
event takes 56,495 cycles, so only six lanes meet the 24 us share.

Lane pipeline
-------------

All lanes work in lockstep on the same prototype index. A lane reads one
track every K cycles and meets the K prototypes of the broadcast in K
consecutive cycles.

Phase 1 forms d, E = w d\ :sup:`2`, the exponent a12, the table lookup and
interpolation and the Gibbs weight G, and adds G into Z. It writes G, d and E
(or what the lane needs to form them again) into a buffer. Every multiplier
is split over two stages or more, and phase 1 takes at most 12 stages from
the broadcast register to G.

=======  ====================================================================
Stage    Work
=======  ====================================================================
0        input registers: the track's z and w, the sweep fields, the position
1        d and its sign; w x bm, slices of bm
2        w x bm, sum; d\ :sup:`2`, products of the halves
3        d\ :sup:`2`, sum; radix-4 digits of w x bm
4        rows of (w x bm) x d\ :sup:`2`, reduced to two
5        the two rows added
6        shift to a12 with 12 fractional bits, flag of the bits above
7        table lookup
8 and 9  interpolation product, in slices of 3 bits, and its sum
10       G: rounded step subtracted, shift by the integer part
11       Z: G added
12       normalized Z, the reciprocal's input
=======  ====================================================================

The multipliers are built of slices of 2 to 5 bits, or of radix-4 rows
reduced to two in carry-save form, and the exponent's final add, its shift
and the t2 rounding each have a stage of their own.

Phase 2 starts when Z of the track is complete. It takes recip(Z) and then,
for each k in order, reads G and d from the buffer and forms P, t0, t1 and
t2. The buffer read is stage P0, G x recip(Z) in slices of 4 bits and its sum
take P1 and P2, the shift to P takes P3, t0 and P u (with u = w \|d\|) take
P4 and P5, and the product P u x u for t2 is reduced to two rows in P6,
added in P7 and rounded in P8. The first moment
is rounded in P6 and truncated in P7, and every term leaves on the moment
bus from a register of P8. Phase 2 never reads the broadcast bus, because the bus carries the next track
while phase 2 works on the previous one. The buffer holds 25 entries: the 16
prototypes of a track and the 9 cycles from a track's last G to its
reciprocal, one for the normalize stage and eight for the reciprocal. Phase 2 of track i runs
while phase 1 of track i + 1 fills the buffer. A lane is about 30 stages in
all.

Reduction and accumulation
--------------------------

Three reduction trees (``vtx_reduce``) add the six lanes' t0, t1 and t2 in
two registered levels, giving a 34-bit sum per cycle tagged with the
prototype index. The accumulator (``vtx_accum``) adds each sum into the 40-bit
entry of its prototype. With one prototype the same entry is updated in every
cycle, so the read, add and write take one cycle: a registered one-hot read
select, a 16-way AND-OR read, a parallel-prefix 40-bit adder and the write
enable. This loop is the critical path of the block. It is built in LVT and
placed as one cluster. The first update of an entry in a sweep writes the
sum instead of adding it, so no entry needs a reset and no stale sum survives
a reset in the middle of an event.

Internal interfaces
-------------------

The units of the engine meet at four buses. Each is a set of registered
signals, and every field is valid in the cycle that its valid bit is set.

Broadcast bus, from ``vtx_proto`` through two registers to every lane.

==================  =====  ===================================================
Signal              Bits   Meaning
==================  =====  ===================================================
``bc_valid``        1      a prototype is broadcast in this cycle
``bc_k``            4      its index
``bc_y``            12     its position
``bc_first``        1      k = 0: a new track starts in every lane
``bc_last``         1      k = K - 1: the track ends
``bc_sweep_first``  1      the track is the first of the sweep
``bc_sweep_last``   1      the track is the last of the sweep
``bc_bm``           16     inverse temperature mantissa of the sweep
``bc_te``           5      te of the sweep
``bc_sh2``          5      second-moment shift of the sweep
``bc_z0``           17     outlier term Z0 of the sweep
==================  =====  ===================================================

The sweep fields are held for the whole sweep, and a lane samples them with
each new track, and reads te, sh2 and Z0 again up to stage 12. The first
track of a sweep must therefore reach the lanes at least 11 cycles after
the last prototype of the sweep before, and a track that follows one with
more prototypes must wait for the difference. The turnaround always gives
both, since the gap is 50 cycles at every K. Track data (z, w) reach each lane in the cycle of
``bc_first``. The sequencer issues the bank read for a track in the cycle in
which ``vtx_proto`` emits k = 0, and the two broadcast registers match the
bank's two-cycle read latency. A masked track slot arrives with w = 0.

Moment bus, from each lane to the reduction trees: ``mo_valid``, ``mo_k``
(4), ``mo_first`` and ``mo_last`` (the term belongs to the first or last
track of the sweep), ``mo_t0`` (31), ``mo_t1`` (31, signed) and ``mo_t2``
(31). All lanes present the same tags in the same cycle.

Final bus, from ``vtx_accum`` to ``vtx_proto``: ``fin_valid``, ``fin_k`` and
``fin_m0`` (40 bits). It carries the new M0 of an entry when the update of the
last track of the sweep is made. The prototype unit reads M1 and M2 of that
entry back from the accumulator when its pipeline needs them
(``back_valid``, ``back_k``, ``back_m1``, ``back_m2``, two cycles of
latency). An entry is not written again before the next sweep's first
accumulate, which comes at least a turnaround and a fill later, so the read
back needs no copy of the sums in the pipeline.

Sweep control, between ``vtx_seq`` and ``vtx_proto``: the sequencer starts
the first sweep of an event, and gives with each sweep its constants, the
next temperature's split threshold TS, and whether the sweep is the last.
The prototype unit reports when a sweep's update is complete, and holds the
final list until the output assembler has taken it.

Slot control, between ``vtx_seq``, ``vtx_merger``, ``vtx_out`` and the
banks. The sequencer keeps the state of both slots (empty, loading, loaded,
annealing, done, output), each slot's copy of the configuration, and each
slot's event identifier, event number, track count and error flags.

=================  ===========  ==============================================
Signal             From         Meaning
=================  ===========  ==============================================
``ld_slot``        sequencer    slot that the merger loads next
``ld_free``        sequencer    that slot is empty
``ld_start``       merger       pulse: a packet was granted; the slot takes
                                the core's configuration in this cycle
``ld_done``        merger       pulse: the packet ended, with ``ld_count``
                                (9), ``ld_id`` (22), ``ld_over`` and
                                ``ld_framing``
``ev_ready``       sequencer    the engine holds a final list and statistics
``ev_take``        assembler    pulse: the list and statistics were copied;
                                the engine may start the next event
``out_done``       assembler    pulse: the result packet was sent and its
                                slot is empty again
``bank_owner``     sequencer    per slot: load, lanes or assembler
=================  ===========  ==============================================

Each bank has three ports in its wrapper, for the merger's writes, the lanes'
reads and the assembler's reads, and the slot's owner selects one. Read data
comes out of the wrapper's output register two cycles after the read.

Floorplan
---------

The die is 225.18 x 150.12 um and the core 220.86 x 145.80 um, inside a
2.16 um margin. The outline was derived once, at RTL freeze, and the
floorplan script sets it as constants, so that a change of the RTL never
moves it. The derivation took the 113,491-cell netlist of run r06, with
17,258 um\ :sup:`2` of cells, 1,899 um\ :sup:`2` more for the scan flops,
1,053 um\ :sup:`2` of banks and about 110 um\ :sup:`2` of taps, 20,320
um\ :sup:`2` in all. At 63% utilization over the whole core, keep-out
included, as sign-off counts it, that needs a core of 32,254
um\ :sup:`2`. A 3:2 die of height H with the margin then solves
(1.5 H - 4.32)(H - 4.32) = 32,254, so H = 150.24 um. The height is rounded
to a multiple of two rows (0.54 um), which gives 150.12 um, and the width is
1.5 times that. The floorplan log gives the starting utilization of each new
netlist in this outline, and the floorplan check holds it at 70% or less, so
that the placed design stays within 75%. The netlist of release 1.1 starts
at 67.2%.
The northeast 30 x 30 um is blocked for cells and for signal routing on M1
to M7. It is kept for the die's process and temperature monitor.

The accumulators, reduction roots, prototype unit and sequencer form a spine
in the middle of the die. Lanes 0 to 2 are horizontal bands west of the spine
and lanes 3 to 5 east of it, so moments and broadcast meet in the middle.
Each lane's two banks sit at its outer end with their pins facing the lane.
The merger sits on the west side beside the track pins. The output
assembler has no region of its own: the placer puts most of it in the south
of the spine, between the accumulators that hand it the vertex list and the
two bank columns that it reads, and its result registers in the east strip
beside the result pins. The load bus to the east banks and the read bus from
the west banks cross the die through pipeline registers. APB, the configuration crossing and the test
ports are at the south. The top east lane is shortened by the keep-out and
takes the extra area from the band below it.

Each lane is placed in an exclusive band 68.15 um wide, sized for 66% use,
between an 18 um outer strip (banks, merger and link receivers on the west,
banks and the result registers on the east) and the 48.55 um spine. West banks are
mirrored so that their pins, all on the macro's left edge, face east into
the lane. The two banks of a lane stand one above the other, 2.16 um apart.
Repair buffers are kept in the band of the cells they serve, because the
legalizer otherwise moves them up to 150 um.

``trk0_*`` pins are on the upper half of the west edge and ``trk1_*`` on the
lower half, ``res_*`` on the east edge below the keep-out, and every other
pin on the south edge, with ``clk`` at the south centre. The scan pins of
chain i sit under the strip of the core that the chain covers.

Signals route on M1 to M7, and M8 and M9 carry power only. The detailed
router draws no wire on M1, which holds the cells' pins, and reaches them
with vias from M2. Each bank output that the design leaves unused gets an M4
stub of 48 nm beyond its pin, so that the pin's metal meets the 44 nm
horizontal width of M4 in the GDS, where the bank has no layout. The block's
supply pins are its M8 and M9 straps, and the top feeds the block through
the M9 straps.

Spare cells
~~~~~~~~~~~

Release 1.2 adds groups of spare cells, so that a late functional fix can be
made in metal alone once the base layers are released. A late fix in this
block is a flag or a field bit: a register or two, and the gates of a small
compare, select or count step. One group holds what such a step takes:

=================  ==========================  =====  ===================================
Kind               Cell (RVT)                  Count  Use
=================  ==========================  =====  ===================================
scan flop          ``SDFHx1``                  2      a new register, stitched into a
                                                      chain by the ECO
NAND2, NOR2        ``NAND2x1``, ``NOR2x1``     1, 1   compare and enable terms
inverter           ``INVx1``                   2      polarity, a select's complement
AOI21, OAI21       ``AOI21x1``, ``OAI21x1``    1, 1   and-or terms, a count step's carry
XOR2               ``XOR2x1``                  1      compare, count step
2:1 select         ``AO22x1``                  1      with an inverter on the select; the
                                                      kit has no multiplexer cell
buffer             ``BUFx2``                   1      a long new net, a hold fix
tie-low            ``TIELOx1``                 1      ties the group's inputs
=================  ==========================  =====  ===================================

The flop is the design's own scan flop. RVT is the kit's lowest-leakage
flavour, and unit drive is what the flow's cell filter admits. A group is
12 cells, 6.1 um of row or 1.65 um\ :sup:`2`; the 107 groups take
176 um\ :sup:`2`, 0.5% of the core.

Count and pitch. About 1% of the placed cells is some 1,200 cells, or 100
groups. For every logic cell to have a group within 15 um, planned points on
a rectangular grid need a half-diagonal below 15 um, less the few microns by
which a group spreads around its point. The core, 220.86 x 145.80 um, takes
12 columns and 9 rows: a pitch of 18.41 x 16.20 um and a half-diagonal of
12.3 um. Of the 108 points, the four that fall in the keep-out move out
across its nearer edge, and one of them is dropped because another point
already stands within half a pitch of where it would go. That leaves 107
groups, 1,284 cells: 1.06% of the 120,649 cells placed before the clock
tree, and 0.99% of the 129,911 logic cells of the function in the routed
layout (run r22, counted by the floorplan check with the spares, fill, taps
and tie cells apart). The grid covers each lane band,
the spine, the output assembler's east strip, the APB and configuration
corner at the south, and the link receivers beside the west banks.

The groups go in after detailed placement and before the clock tree, into
the free sites nearest each point (``flow/spares.tcl``, stage
``7_spares``). The placement, and the placed slack measured on it, are
then those of release 1.1, and only the stages from the clock tree on see
the spares. The script finds the rows and the occupied sites by query, and
keeps the spares 1 um clear of the keep-out and of the banks' outlines; the
pin channels at the die's edge lie outside every point's reach. A fixed
grid ahead of global placement would have cost the placer that area in
every run.

Each group's inputs, the flops' clock, data, scan-in and scan-enable pins
included, are tied to the group's tie-low cell, and every output is left
open. A spare flop therefore loads no clock tree and sits on no scan chain;
the chains are stitched before the spares exist. Every spare is fixed in
place and marked do-not-touch, and so is its tie net, so that repair never
takes or buffers one. Fill goes around them. Their names start with
``spare_``, then the column and row of the planned point
(``spare_c05r01_ff0``). The floorplan check counts them, checks the mix,
the largest distance from a logic cell to a group's centre, that none lies
in the keep-out or on a bank, that every input of an unused spare is tied,
and that no unused spare flop is on a clock.

Power grid
----------

The static drop is limited to 1.5% a rail, the block's half of the chip's
3%. Sign-off solves it at the typical corner (0.7 V), so each rail may drop
10.5 mV. The logic draws about 53 mW spread over the core, but each bank
draws its current through a 14.63 x 6 um patch of M4 pins. Sign-off counts a
bank at its Liberty power at the workload's activity (3.9 mW) plus the
1.5 mW of the specification's assumption, 5.4 mW or 7.7 mA a rail. With the
whole 10.5 mV for the bank, the path from a bank's pins to the M9 straps may
have 1.35 ohm. The grid is sized for about 6 mV, so that the logic around the
bank keeps some of the budget.

The grid is built from the bank's current upward. Resistances are those of
the extraction rules: 0.49, 0.46, 0.38, 0.40, 0.40 and 0.40 ohm a square on
M4 to M9, and 11.8 ohm a cut on V4 and V5, 8.2 on V6 and V7 and 6.3 on V8.

==============================  ==========================  ==========  =======
Stage (one rail, one bank)      Grid                        Resistance  Drop
==============================  ==========================  ==========  =======
M4 pins to M5 (V4)              13 M5 straps 0.12 um wide   0.11 ohm    0.9 mV
                                every 1.08 um over the 8
                                pin stripes, 104 cuts
Along M5                        at most 1.08 um to an M6    \-          0.2 mV
                                strap
M5 to M6 (V5)                   3 M6 straps 0.288 um wide   0.15 ohm    1.2 mV
                                every 2.16 um, 39
                                crossings
Along M6                        at most 2.16 um to an M7    \-          0.5 mV
                                strap
M6 to M7 (V6)                   M7 straps 0.288 um wide     0.09 ohm    0.7 mV
                                every 4.32 um, about 90
                                cuts
M7 to M8 (V7) and along M7      2 M8 straps 0.96 um wide    \-          0.8 mV
                                every 3.0 um over the bank
Along M8 to M9                  M9 straps of each rail      \-          1.4 to
                                every 10.8 um, so one over              2.8 mV
                                each bank column
Total                                                                   5 to
                                                                        7 mV
==============================  ==========================  ==========  =======

The M6 and M7 straps over a bank keep to the bank's outline, so the signals
that pass a bank keep two thirds of the M6 tracks and five sixths of the M7
tracks there. M8 carries no signals, so its straps cover two thirds of the
die. They stay under 1.0 um wide, because wider M8 needs twice the spacing.
Without the bank's own M6 and M7 straps (run r13), the bank's current left
through one core M6 strap and two M7 straps and ran along M7 and M8 to a
mesh 21.6 um apart, and the banks dropped 4.8%.

The standard cells take their current from the M1 and M2 rails through via
stacks into vertical M5 straps (0.12 um every 5.4 um), then into M6 straps
(0.288 um every 5.4 um), M7 straps (0.544 um every 10.8 um), the M8 straps
and the M9 straps (1.6 um every 10.8 um). A rail carries at most 2.7 um of
cells' current to a strap, and the logic's median drop is about 1 mV.

The grid adds no strap below M8 under the keep-out. M6 to M7 cuts are spaced
0.078 um and M8 to M9 cuts 0.114 um, because the default via arrays break
the deck's cut spacing.

Clocking
--------

=========  ========  ========================  ==============================
Clock      Built at  Judged at                 Use
=========  ========  ========================  ==============================
``clk``    666 ps    709 ps (1.41 GHz grade)   core, and 10 ns in scan shift
                     and 666 ps (1.5 GHz
                     grade)
``pclk``   10 ns     10 ns                     APB and its side of the
                                               configuration crossing
=========  ========  ========================  ==============================

The two clocks are asynchronous. Only the configuration and status
crossings and the reset synchronizers join them.

The constraints take the functional period of ``clk`` from the variable
``VTX_CLK_PERIOD_PS``, which is 666 when it is not set. The flow therefore
synthesizes, places and repairs the layout at 666 ps, and each grade's
sign-off configuration sets its own period (see Speed grades).

``clk`` enters at the south centre, and its tree is balanced from the spine.
The banks' clock pins are taken off the tree ahead of the lane flops that
drive them, which covers the banks' 50 ps hold without a delay chain on each
input.

The accumulator loop is built in LVT, because it needs about 360 ps of logic
in LVT and 465 ps in RVT. A bank read takes 218 ps plus the 10% derate on
its typical-only view and is captured next to the macro. The setup budget of
each class of path at 666 ps is derived in Speed grades.

Every clock gate is a kit integrated clock gate behind ``vtx_clock_gate``,
with its test enable tied to ``scan_en``. Gates stop each
lane's pipeline when idle, each accumulator and prototype entry, the merger,
the output assembler and the APB registers. The bank's own enable gates each
bank.

Most registers outside the lanes do useful work in a small share of the
cycles, and further gates stop them otherwise. The logic's power at the
workload is mostly that of the registers' clock pins (an SDFHx1 on the free
clock takes about 1.7 uW at TT), so these gates set the block's power beside
the banks.

- The prototype unit's update pipeline, from stage 1 through the reciprocal
  and both multipliers to stage 13, runs while any entry is in flight, about
  5% of the workload. Its pass constants, file read and walk registers,
  broadcast word and sweep constants each have a gate of their own on their
  load condition.
- In the sequencer, each slot's copy of the configuration and of the packet
  fields is clocked only in the cycle that loads it, and so are the event's
  constants at launch and the result fields at finish. The schedule and
  sweep count are clocked at launch and once a sweep (the temperature loads
  only when the sweep is not the last), the sweep times on the
  accumulator and lane markers, and the cycle count and track masks while an
  event runs. The constant unit is clocked from its start pulse until its
  done flag has fallen.
- Each link's ring entry is clocked on its write, each reduction tree's two
  stages on their valids, each bank's read register on its read, and the
  two broadcast stages on the broadcast valid.
- In each lane, the delay line's positions past ``LINE_BASE`` are clocked in
  four groups of 1, 2, 4 and 8 positions. A group opens when a track whose
  last prototype index reaches it enters the lane, and closes once the line
  has drained. These gates sit behind the lane's own gate.

The valid and control flags stay on the free clock. Gates in front of
registers without a reset stay closed in reset, so those registers keep
their values through it.

The lane's reciprocal stages and per-track registers were also gated in a
trial, from the free clock. The clock tree then balanced the many small
gated branches poorly: its skew at SS rose from 51 to 100 ps, and routed
setup missed by 11 ps. Those gates are not part of the design.

Clock tree of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.2 (run r22) ``clk`` reached 28,269 registers through 124 clock
gates, and release 2.0 keeps that structure. 100 gates hang on the free
clock, and the 24 tail gates of the lanes hang behind their lane's own gate,
so no register is more than two gates from the port. 743 registers stay on
the free clock. The placer puts each gate beside the logic
of its enable, so the median gate stands 19 um from the centre of the
registers that it clocks, and the prototype unit's pass gate 116 um away.
The gates stay where the placer puts them. Moved to the centre of their
registers before the tree, they made the tree wider (91 against 83 ps at the
tree stage, and 41.9 against 39.6 ps routed with the early parts padded).

The table gives run r22's placement, its branches routed, and the same
placement with the tree described below, built at 666 ps and routed (trial
cts-t17 of run r23's record).

====================  =====  =========  =================  ===============  ===============
Gates                 Count  Registers  Gate to centre of  Branch means,    Branch means,
                                        its registers,     run r22 (SS)     trial cts-t17
                                        mean (largest)                      (SS)
====================  =====  =========  =================  ===============  ===============
Lane gates            6      16,452     32.6 um (46.3)     382.3 to 402.8   288.5 to 298.4
Tail gates            24     2,700      25.4 um (50.3)     375.6 to 432.7   283.4 to 303.2
Gates of the spine,   94     8,374      24.6 um (115.6)    380.0 to 432.2   286.9 to 307.6
links and banks
Free clock            \-     743        \-                 388.0            295.0
====================  =====  =========  =================  ===============  ===============

The tree builder balances each gate's clock pin as if it were a register and
builds the subtree behind the gate apart. In release 1.2 a lane gate was
reached 90 to 125 ps after the port with 265 to 305 ps of subtree behind
it, and a small gate of the spine 230 to 360 ps after the port with 70 to
180 ps behind it. The lane bands and the spine's gated branches therefore
landed up to 57 ps apart, and registers of the free clock spread over
44 ps. The builder's own skew bound does not act, because its reserve for
routing takes the whole bound. The tree stage therefore does two things
around the builder:

- Before the tree, every gate is built from the kit's LVT ``ICGx2``, as the
  tree's buffers are. The wrapper's RVT ``ICGx1`` drove its subtree slowly
  at SS and made the whole tree 125 ps deeper. The cell is swapped in the
  layout, so the RTL and the testbench's gate model keep ``ICGx1``, and the
  two cells have the same function.
- After the tree is built and the banks are hung, the stage takes each
  register's arrival at SS and puts a ``BUFx2`` ahead of the highest tree
  buffer or gate whose registers all arrive more than 30 ps before the
  latest register, provided that its own latest register stays at least
  25 ps (one pad buffer's delay) ahead of the tree's latest. A lane or a
  gated branch that is early as a whole costs one buffer, and only leaves
  that are early on their own are padded one by one. Six rounds add about
  450 buffers.

The banks hang as before, two levels above the leaf of the nearest free
register. They now arrive inside the registers' spread rather than ahead of
it, and hold repair covers their inputs. Expect a skew of about 30 ps at SS
and 40 ps at FF at the tree stage with a mean insertion delay of about
320 ps at SS, and about 41 ps at SS once routed. The port registers then lie
within about 12 ps of the mean, well inside sign-off's 33.3 ps. The
derate's part of each port path's skew term counts the whole insertion
delay, so it shrinks by about a quarter with the shallower tree.

``scripts/report_skew.tcl`` (``make skew-report``) measures the skew on
sign-off's parasitics. It counts the register clock pins that the ``clk``
port reaches through buffers, inverters and clock gates, lists the banks'
12 clock pins apart, and leaves out the gates' own pins, the ``pclk``
registers and the spare flops, whose clock is tied. The latency of a pin is
its rising arrival midway between early and late, and the skew is the
latest less the earliest. The report groups the registers by the gate above
each and lists the ten earliest and latest. On run r22's routed layout with
sign-off's SS parasitics it gives 70.9 ps over the same 28,269 pins as
sign-off's ``clock_skew_ns``. On placement estimates it reads 30 to 70%
above the flow's tree-stage report, because the estimate prices every clock
wire at M5, so judge the tree stage by the flow's report and the routed
layout by sign-off's parasitics. The trials that led to this tree are
recorded with run r23.

Speed grades
------------

Release 2.0 is one layout in two speed grades. The layout is built at the
1.5 GHz grade's period, and sign-off judges it at each grade's period with
the same limits otherwise.

=========  =======  ================  ==========  ==========================
Grade      ``clk``  Event of 32       Instances   Sign-off configuration
                    sweeps            for 1 MHz
=========  =======  ================  ==========  ==========================
1.41 GHz   709 ps   24.0 us           24          ``signoff/vtx.toml``
1.5 GHz    666 ps   22.5 us           23          ``signoff/vtx_1500.toml``
=========  =======  ================  ==========  ==========================

The cycle budget holds the worst event of 32 sweeps to 33,800 cycles. With
N instances and events at 1 MHz, each instance takes one event every N us.
At 709 ps the bound takes 24.0 us, so the correlator needs 24 instances. At
666 ps it takes 22.5 us, which fits the 23 us share of 23 instances, so the
chip places one instance fewer.

The grades differ only in the period. Every path between ``clk`` registers
and every path from or to a track or result port has exactly 43 ps more
slack at 709 ps than at 666 ps. The scan ports' functional budget is a fifth
of the period (141.8 or 133.2 ps), so their slack moves by 34.4 ps. The
configuration and status crossings are bounded to the shorter period of the
two clocks, 709 or 666 ps. A layout that meets the targets at 666 ps
therefore meets them at 709 ps.

Setup budget at 666 ps
~~~~~~~~~~~~~~~~~~~~~~

A path between two ``clk`` registers meets the release target, a routed
setup slack of at least +20 ps at SS, when

    clock-to-output + logic + setup + skew term <= 666 - 21 - 20 = 625 ps,

with the 21 ps of setup uncertainty. The skew term is the launch clock's
late arrival less the capture clock's early arrival, less the credit for the
part of the tree that the two clock paths share. It has two parts. The
tree's part is the difference between the two registers' mean arrivals. The
derate's part is what the 5% OCV derates add on the two clock paths below
the point where they part, and it grows with the insertion delay.

A port's budget counts from the mean clock arrival at the registers, taken
at a register near the mean. That register's late arrival launches an input,
and the capture register's early arrival closes it, with no credit for a
shared tree. A port path therefore carries the derate of the whole insertion
delay, about 66 ps at the track inputs.

The table gives the worst path of each class at SS. It was re-timed at
666 ps from run r22's routed layout and sign-off parasitics, with the
propagated tree, as sign-off loads them, and the slack at 709 ps is that of
run r22's sign-off. Times are in ps. The clock gates column tells whether
launch and capture hang on one gate's branch, on two gates' branches, or on
the free clock and a gate. A port's delay outside the block stands in place
of the clock-to-output or the setup.

====================  ==========================  ======  ======  ======  =======  ======  =======  ===================
Class                 Worst path                  Clock   709 ps  666 ps  Clock    Logic   Setup    Skew term
                                                  gates                   to out                    (tree + derate)
====================  ==========================  ======  ======  ======  =======  ======  =======  ===================
Loop, across entries  entry 14 to entry 0         two     +50.6   +7.6    100.9    425.4   37.1     73.9 (38.4 + 35.5)
Loop, one entry       entry 1 to entry 1          one     +83.1   +40.1   106.2    435.8   31.5     31.5 (20.8 + 10.7)
Loop, read select     ``read_select`` to entry 3  free,   +72.2   +29.2   69.5     480.2   37.0     29.2 (-4.4 + 33.6)
                                                  gated
Final bus             entry 14 to ``fin_m0``      two     +56.9   +13.9   100.9    425.6   44.9     59.6 (25.7 + 33.9)
Lane w x bm           ``u_weight_beta``, lane 1   one     +54.9   +11.9   59.9     535.3   13.4     24.5 (3.7 + 20.9)
Lane exponent rows    ``u_exponent``, lane 5      one     +55.4   +12.4   77.7     513.9   22.1     18.8 (4.3 + 14.5)
Lane first moment     ``u_first``, lane 4         one     +50.4   +7.4    72.4     515.3   28.1     21.8 (2.4 + 19.4)
Lane second moment    ``u_second``, lane 5        one     +53.3   +10.3   73.0     524.7   26.9     10.1 (-4.3 + 14.4)
Lane t0               ``u_zeroth``, lane 5        one     +52.8   +9.8    61.6     540.9   17.0     15.8 (1.5 + 14.3)
Lane G x R            ``u_gibbs_recip``, lane 3   one     +54.3   +11.3   70.4     535.3   22.0     6.1 (-3.3 + 9.4)
Lane w \|d\|          ``u_weighted_distance``,    one     +53.5   +10.5   85.1     501.1   26.5     21.8 (8.5 + 13.3)
                      lane 5
Lane interpolation    ``u_interpolate``, lane 3   one     +52.7   +9.7    111.8    466.2   27.8     29.5 (17.2 + 12.3)
Lane d squared        ``u_square``, lane 0        one     +56.6   +13.6   77.8     534.7   11.8     7.2 (-1.0 + 8.2)
Lane reciprocal       ``u_recip``, lane 5         one     +52.1   +9.1    77.4     515.0   24.1     19.5 (4.1 + 15.4)
Tc multiplier         ``back_m2`` to              free,   +54.3   +11.3   68.3     510.6   27.0     27.8 (-6.3 + 34.1)
                      ``u_tc_mul``                gated
Shift multiplier      ``back_m1`` to              free,   +60.0   +17.0   79.1     494.8   26.5     27.5 (-4.9 + 32.4)
                      ``u_shift_mul``             gated
Prototype reciprocal  ``u_proto.u_recip``         one     +58.4   +15.4   99.4     488.9   25.0     16.3 (1.0 + 15.3)
Prototype tag delay   ``pass_sh2`` to             two     +52.5   +9.5    102.5    459.9   25.5     47.5 (10.5 + 37.0)
                      ``u_tag_delay``
Reduction trees       lane 0 t2 to                two     +59.0   +16.0   138.1    376.3   41.5     73.0 (17.8 + 55.2)
                      ``u_reduce_m2``
Broadcast             stage 1 to lane 0           two     +112.9  +69.9   139.2    357.5   16.3     62.1 (5.5 + 56.6)
Constant unit         ``u_seq.u_const`` divider   one     +55.3   +12.3   90.8     527.9   14.0     0.0 (-0.4 + 0.4)
Sweep times           ``u_seq.elapsed`` to        two     +56.9   +13.9   72.0     497.2   32.7     29.3 (7.1 + 22.2)
                      ``turn_max``
Merger to link        ``u_merger`` to             free,   +79.5   +36.5   110.2    421.8   19.6     56.9 (33.9 + 23.0)
                      ``u_link1``                 gated
Track inputs          ``trk1_tdata[38]`` to       port    +64.8   +21.8   355      180.2   26.0     62.1 (-4.5 + 66.6)
                      ``u_link1``                                         outside
Track ready           ``u_link1`` to              port    +88.6   +45.6   95.4     159.6   355      -10.6 (-8.0 - 2.6)
                      ``trk1_tready``                                                      outside
Result outputs        ``u_out`` to                port    +155.3  +112.3  130.6    86.9    285      30.2 (27.7 + 2.5)
                      ``res_tdata[13]``                                                    outside
Result ready          ``res_tready`` to           port    +74.5   +31.5   285      275.0   14.4     39.1 (-28.1 + 67.2)
                      ``u_out``                                           outside
====================  ==========================  ======  ======  ======  =======  ======  =======  ===================

Re-timed at 666 ps, run r22 has a worst setup slack of +7.4 ps (at
``g_lane[4].u_lane.u_first.part[0][20]``), and 674 endpoints lie below
+20 ps. The worst 200 endpoints lie between +7.4 and +15.1 ps. Of these,
190 are in the lanes (75 in the reciprocal, 29 in G x R, 26 in the first
moment, 18 in the second moment's rows, 15 in the exponent's rows, 14 in t0,
6 in w \|d\|, 3 in w x bm, 2 in the interpolation and 2 in d squared), 3
in the accumulator loop, 2 in the sequencer's sweep times and 1 in its
constant unit, 2 in the Tc multiplier, 1 on the final bus and 1 in the
prototype unit's tag delay. The shift multiplier, the prototype unit's
reciprocal and the reduction trees also lie below +20 ps, further down. The
clock gates' enables keep +43.0 ps (at ``u_proto.u_sweep_gate``), the bank
addresses from the broadcast +65.9 ps and the scan ports in functional use
+217.8 ps. The TT and FF corners were not re-timed, since run r22's setup
slack there at 709 ps (+153.8 and +197.8 ps) exceeds the 43 ps by far.

The margin comes mainly from the clock tree. Release 2.0's tree must hold
sign-off's clock skew, the spread between the earliest and the latest
``clk`` register at SS, to 45 ps. Run r22 had 70.9 ps, with mean arrivals
from 369.5 to 440.4 ps about a mean of 398.0 ps. The budget below takes the
tree's part of each skew term as shrinking with the spread, by 45 / 70.9,
and keeps the derate's part, which stays while the insertion delay does.
Fixed terms are the clock-to-output and setup of run r22's cells, or a
port's outside delay, and the logic budget is what remains of the 625 ps.
Change is the logic budget less run r22's logic.

====================  ========  =========  ========  =========  ========
Class                 Fixed     Skew       Logic     Logic in   Change
                      terms     term                 run r22
====================  ========  =========  ========  =========  ========
Loop, across entries  138.0     59.9       427.1     425.4      +1.7
Loop, one entry       137.7     23.9       463.4     435.8      +27.6
Loop, read select     106.5     30.8       487.7     480.2      +7.5
Final bus             145.8     50.2       429.0     425.6      +3.4
Lane w x bm           73.3      23.2       528.5     535.3      -6.8
Lane exponent rows    99.8      17.2       508.0     513.9      -5.9
Lane first moment     100.5     20.9       503.6     515.3      -11.7
Lane second moment    99.9      11.7       513.4     524.7      -11.3
Lane t0               78.6      15.3       531.1     540.9      -9.8
Lane G x R            92.4      7.3        525.3     535.3      -10.0
Lane w \|d\|          111.6     18.7       494.7     501.1      -6.4
Lane interpolation    139.6     23.2       462.2     466.2      -4.0
Lane d squared        89.6      7.6        527.8     534.7      -6.9
Lane reciprocal       101.5     18.0       505.5     515.0      -9.5
Tc multiplier         95.3      30.1       499.6     510.6      -11.0
Shift multiplier      105.6     29.3       490.1     494.8      -4.7
Prototype reciprocal  124.4     15.9       484.7     488.9      -4.2
Prototype tag delay   128.0     43.7       453.3     459.9      -6.6
Reduction trees       179.6     66.5       378.9     376.3      +2.6
Broadcast             155.5     60.1       409.4     357.5      +51.9
Constant unit         104.8     0.2        520.0     527.9      -7.9
Sweep times           104.7     26.7       493.6     497.2      -3.6
Merger to link        129.8     44.5       450.7     421.8      +28.9
Track inputs          381.0     63.7       180.3     180.2      +0.1
Track ready           450.4     -7.7       182.3     159.6      +22.7
Result outputs        415.6     20.1       189.3     86.9       +102.4
Result ready          299.4     49.4       276.2     275.0      +1.2
====================  ========  =========  ========  =========  ========

The classes that cross between two gates' branches gain most. Among the
worst 3,000 endpoints at 666 ps, a path between two gates' branches carried
a skew term of up to 84.4 ps (between accumulator entries), a path from the
free clock into a gate's branch up to 57.1 ps (merger to link receiver), and
a path within one branch no more than 44.9 ps. The accumulator loop's worst
paths run from one entry to another (entry 14 to entry 0), whose gates reach
their registers 38.4 ps apart. The read and write selects always name one
entry, so no sum moves between entries, but the block has no exception for
these paths, and the budget times them like the rest. Within one entry the
loop keeps +40.1 ps at 666 ps. With the tree's spread at 45 ps, the loop,
the final bus and the reduction trees meet +20 ps on run r22's logic.

The lanes, the prototype unit's multipliers, reciprocal and tag delay and
the sequencer gain little from the tree, because the tree's part of their
skew term is a few ps or already in their favour. They need about 4 to 12 ps
less logic, some 2% of their 500 ps, and this is the work of synthesis and
repair at 666 ps. Run r22 was built at 709 ps, and its repair stopped once
these paths met 709 ps with the repair's own margin, while release 2.0 is
synthesized, placed and repaired at 666 ps. A tree with less insertion delay
also shrinks the derate's part of every class, and most at the ports.

The track inputs have 311 ps inside the block at 666 ps (354 ps at 709 ps).
The worst of them spent 180.2 ps on the pin's wire, the input buffer and
four hold buffers that hold repair added for the 0 ps minimum delay, and
kept +21.8 ps. The result link's outputs have 381 ps inside (424 ps at
709 ps) and keep +112.3 ps, and ``res_tready``, which enables the output
registers, keeps +31.5 ps. Sign-off holds the port registers' clock arrival
within 5% of the period of the mean, which is 33.3 ps at 666 ps against
35.45 ps at 709 ps, and run r22 had 31.8 ps.

The targets at SS and 666 ps follow from this budget:

- Synthesis reports its estimate with the worst paths. Release 1.2 missed
  709 ps by 11 ps at the lanes' w x bm rows.
- Placement reaches a setup slack of at least -33 ps with ideal clocks,
  which is release 1.2's -35 ps scaled with the period. Run r22's placement
  had -21.5 ps at 709 ps, so by subtraction about -64.5 ps at 666 ps (not
  re-timed).
- The clock tree keeps the skew at the registers within 45 ps, and the port
  registers within 33.3 ps of the mean arrival.
- The routed layout has a setup slack of at least +20 ps in both modes, and
  a hold slack of at least 0 at every corner.

Run r25 builds release 2.0 to these targets. Synthesis meets 666 ps with
+1.5 ps, and placement ends at -1.8 ps with ideal clocks. The planned tree
holds the skew to 33.6 ps at SS on sign-off's parasitics, and routed setup
at SS is +44.5 ps, at lane 3's second-moment sum, so the track inputs,
whose capture registers sit within about 12 ps of the mean arrival, keep at
least as much. The hold repair on the routed wires (``flow/route_eco.tcl``)
leaves +4.8 ps of hold at FF.

Scan
----

Every register is a scan flop. The kit's scan flops have no asynchronous
reset, and both edges of each reset pass through plain synchronizer flops.
Chains 0 to 14 hold ``clk`` registers and chain 15 holds ``pclk`` registers,
so no chain mixes clocks and none ends on a synchronizer's first stage.

Metal-only ECO of release 1.3
-----------------------------

Release 2.0 takes release 1.3's function into the RTL, so the ``capped``
flag and revision 2 of ``ID`` are synthesized with the rest of the block.
The ECO stage of release 1.3 (its script, patch and sign-off
configuration) stands in ``eco/release_1_3/`` outside the build, and runs at
commit ``0d62f24``, which rebuilds release 1.2's layout and holds the
stage's checks.
A metal-only fix of release 2.0 would start from that stage and from the
spare-cell groups, which the layout of release 2.0 keeps. The rest of this
section describes the ECO as it was made on release 1.2.

Release 1.3 adds the ``capped`` flag and revision 2 of ``ID`` (the
interface's release 1.3 difference) by changing only the wiring of release
1.2's routed layout. It adds, moves and resizes no cell: every new gate and
register is a spare of release 1.2. Names below are those of release 1.2's
netlist; the ECO script finds each pin by name, and each net as the net on
that pin, so that a repair buffer on the way changes nothing. Places are
release 1.2's, in um.

Capped flag, sequencer. The ``nx_last`` comparison T\ :sub:`n` <=
T\ :sub:`stop` has no net of its own in the netlist: synthesis merged its
top bit with the cap terms. It is still the OR of two terms that are there:
the top-bit term s\ :sub:`31` and not t\ :sub:`31`, and the AND of the
lower-bit terms on pins B2 and B3 of ``u_seq._3322_`` (outputs of
``u_seq._3321_`` and ``u_seq._3313_``). The cap terms enter that gate only
by its other inputs. So, in group ``spare_c05r01`` (centre 102.8, 25.6; the
``nx_last`` register stands at 108.7, 24.8):

===================  ==============================================  =======================
Spare                Function                                        Inputs
===================  ==============================================  =======================
``_nor``             s31 and not t31                                 ``u_seq.stop_temperature[31]`` QN, t31 (``u_seq._2223_`` Y)
``_aoi``             capped = not (lower terms or top term)          ``u_seq._3322_`` B2, B3 nets; ``_nor``
``_ff0``             ``ev_capped``, clocked by the result gate       D from ``_aoi``
``_inv0``            ``ev_capped`` true polarity                     ``_ff0`` QN
``_buf``             drives the 126 um net to the assembler          ``_inv0``
===================  ==============================================  =======================

``_ff0`` joins the sequencer's result clock (the gate ``u_seq.u_result_gate``,
which opens only at finish), on the leaf net of that clock nearest to it.

Header bit, assembler. In group ``spare_c11r00`` (centre 213.7, 10.3),
beside ``u_out.header0[52]`` (210.3, 10.8) and ``u_out.emit_beat[53]``
(209.7, 5.7):

===================  ==============================================  ==================================
Spare                Function                                        Inputs
===================  ==============================================  ==================================
``_mux``             header0[53] next = take ? capped : header0[53]  take and not take, from
                                                                     ``u_out._08803_`` B2, A1;
                                                                     ``spare_c05r01_buf``; ``_inv1``
``_ff0``             ``header0[53]``, on the assembler's gated       D from ``_mux``
                     clock
``_inv1``            header0[53] true polarity                       ``_ff0`` QN
``_nand``            p = not (advance and header0[53])               advance (``u_out._07749_`` B1),
                                                                     ``_inv1``
``_inv0``            not (old next value of emit_beat[53])           ``u_out._07749_`` Y
``_oai``             emit_beat[53] next = not ((phase not HEADER0    phase not HEADER0 (a branch of the
                     or p) and not old) = old or (advance and phase  ``u_out._07390_`` output nearest
                     = HEADER0 and header0[53])                      the group), ``_nand``, ``_inv0``
===================  ==============================================  ==================================

``emit_beat[53]`` D moves from ``u_out._07749_`` to ``spare_c11r00_oai``.
In the HEADER0 beat the old next value of bit 53 is 0, so the OR gives the
flag there and leaves every other beat as it was, and with ``emit_advance``
low the register holds. ``_ff0`` joins the leaf net of the assembler's
gated clock (``u_out.u_gate``) that clocks ``u_out.header0[52]``, since the
header registers load only on ``take``, which that gate passes.

``ID``. Bit 8 of the read register loses the ID term: pin B of
``u_apb._1149_`` (an AO21 whose B input is the decode ``index == ID``,
``u_apb._1102_``) moves to the tie net ``spare_c06r00_lo``. Bit 9 gains it:
``spare_c06r00_xor`` takes the decode and the output of ``u_apb._1157_``
(the STATUS and EVENTS terms of bit 9) and drives pin C of
``u_apb._1158_``. The three decodes are exclusive, so the XOR is their OR.
``spare_c06r00`` stands at 122.0, 10.2, the gates at 106 to 114, 6 to 11.

Scan. Each of the two used flops takes scan-enable from the nearest branch
of ``scan_en`` and is cut into the chain of the nearest chain flop on the
same clock root: the flop ahead of that one feeds the spare's scan input,
and the spare's output feeds that flop's scan input. Two chains grow by
one; the integration notes give their lengths.

Timing. The new register-to-register paths are short next to the cycle:
the comparison's lower terms arrive at ``u_seq._3322_`` about as late as
for ``nx_last``, which has the AO332 after them where the flag has one
AOI21; ``ev_capped`` crosses about 126 um of route from the spine to the east strip
behind the group's buffer and has a whole cycle (about 370 ps by estimate);
the header path is local. The ready path from ``emit_advance`` to
``emit_beat[53]`` grows from one gate to two (NAND2 and OAI21 after the
tap), and the four comparison nets gain a pin and some 7 um each; the ECO
script reports the slack at ``nx_last``, the flag register and
``emit_beat[53]`` before and after, and the new nets' slew and load. At FF,
each new data path has at least two gates after a clock-to-output. Each
spare flop joins the chain beside a chain flop on the same clock leaf net,
so that the scan-in paths into and out of it see the clock skew that the
chain had there; a hold miss on one is fixed with a spare buffer on that
scan-in. Each insertion adds one inverting flop to its chain, so the
chain's parity flips as well as its length; the scan shift simulation runs
on the ECO's netlist with the new chain list.

Proof. The ECO's netlist is proved equivalent to the synthesis of the
patched RTL, register by register. The patched RTL therefore forms
``ev_capped`` from the same two registers, ``temperature`` and
``stop_temperature``, at the result register, and the header and beat bits
as above; any slip in the names or polarities of release 1.2's nets fails
that proof. The patched testbench runs on the patched RTL and on the ECO's
netlist.
