Inverurie-VTX interface
=======================

This document gives everything that you can see at the ports and registers
of Inverurie-VTX: the ports, the track and result packets, the APB registers
and what each reset does. It is complete enough to build a testbench from.
The function and number formats are in the Inverurie-VTX block
specification.

Ports
-----

==================  ===  =====  ========  =====================================
Port                Dir  Bits   Clock     Use
==================  ===  =====  ========  =====================================
``clk``             in   1                core clock, 709 ps
``rst_n``           in   1      ``clk``   core reset, active low
``pclk``            in   1                APB clock, 10 ns
``presetn``         in   1      ``pclk``  APB reset, active low
``trk0_tdata``      in   64     ``clk``   track link 0 data
``trk0_tvalid``     in   1      ``clk``
``trk0_tlast``      in   1      ``clk``   last beat of an event
``trk0_tuser``      in   1      ``clk``   first beat of an event
``trk0_tready``     out  1      ``clk``
``trk1_*``          \    \      ``clk``   track link 1, as link 0
``res_tdata``       out  64     ``clk``   result link data
``res_tvalid``      out  1      ``clk``
``res_tlast``       out  1      ``clk``   last beat of a result
``res_tuser``       out  1      ``clk``   header beat of a result
``res_tready``      in   1      ``clk``
``apb_psel``        in   1      ``pclk``
``apb_penable``     in   1      ``pclk``
``apb_pwrite``      in   1      ``pclk``
``apb_paddr``       in   8      ``pclk``  byte address, word aligned
``apb_pwdata``      in   32     ``pclk``
``apb_prdata``      out  32     ``pclk``
``apb_pready``      out  1      ``pclk``
``apb_pslverr``     out  1      ``pclk``
``test_mode``       in   1                0 in functional use
``scan_en``         in   1                0 in functional use
``scan_in``         in   16               scan chain inputs
``scan_out``        out  16               scan chain outputs
==================  ===  =====  ========  =====================================

Every link and APB port is registered next to its pin. ``test_mode`` and
``scan_en`` must be held at 0 in functional use.

Track links
-----------

Both track links are AXI4-Stream. A beat is transferred in a cycle in which
``tvalid`` and ``tready`` are both high. An event packet is a sequence of
beats that starts with ``tuser`` high on the first beat and ends with
``tlast`` high. A one-beat packet has both set.

Each beat carries two 32-bit halves, the low half first in track order.

=========  =======  ==================================================
Bits       Field    Meaning
=========  =======  ==================================================
[11:0]     z0       track z0, two's complement, 0.1 mm per LSB
[19:12]    weight   unsigned track weight
[20]       valid    the half holds a track
[31:21]    id       event identifier bits, first beat only
=========  =======  ==================================================

The 22-bit event identifier of the correlator stands in the first beat:
bits [10:0] in the low half's id field and bits [21:11] in the high half's.
The block returns it in the result header, so that the event builder can
match a result to its event whatever the grant order. The id fields of later
beats are ignored. A half whose valid bit is clear is skipped, so an odd
count needs no padding track, and an empty event is one beat with both valid
bits clear. Tracks are numbered in arrival order from 0, counting only valid
halves.

Arbitration. The merger grants one link for a whole packet. When it is idle,
a slot is free and the core holds a configuration, it grants the link that
presents a beat, and when both do, the link after the one granted last
(round-robin). A link presents a beat from the cycle in which its port takes
the first beat of a packet, so a link whose first beat was taken by the time
the granted packet's last beat was is granted next. Each link has a port
register and a small queue, so a link that is not granted takes at most two
beats into its receiver and then shows ``tready`` low until it is granted.
Beats that a link took while its previous packet was open, at most four, are
kept for its next packet. Because of these queues the grant order is not
visible at the ports, and you must match results to events by the event
identifier.

Errors. Track 385 and later of a packet are dropped, the header's count is
384, the over-length flag of the event is set and the over-length count in
``STATUS`` rises by one. A beat with ``tuser`` low that arrives when a packet
should start is taken like a first beat, counts as a grant for the
round-robin order, and is dropped. The framing-error count in ``STATUS``
rises by one for each such beat, and it takes no event number. A beat with
``tuser`` high in the middle of a packet ends that event before the beat,
with the framing flag set, and is left on the link as the start of a later
packet. That case leaves the count unchanged.

Result link
-----------

The result link is AXI4-Stream. Results leave in the order in which their
events were granted. A result packet is two header beats, one beat for each
final vertex, in index order, and then the track indices, 12 to a beat.
``res_tuser`` is high on the first header beat and ``res_tlast`` on the last
beat of the packet. ``res_tdata``, ``res_tlast`` and ``res_tuser`` are
meaningful only while ``res_tvalid`` is high.

Header beat 0:

=========  ==================================================================
Bits       Field
=========  ==================================================================
[21:0]     event identifier from the first track beat
[29:22]    event number: result headers sent since the last core reset,
           modulo 256
[38:30]    track count, 0 to 384
[43:39]    vertex count, 1 to 16
[49:44]    sweeps run, 1 to 32
[50]       over-length: the packet had more than 384 tracks
[51]       framing: the packet was ended by a beat with ``tuser`` high
[52]       first result after a core reset, power-on included
[53]       capped: the sweep cap (``CAP``, or the 32-sweep maximum) ended the
           annealing while the last sweep's temperature was above
           T\ :sub:`stop`; 0 when the stop temperature ended it, also on the
           same sweep
[63:54]    0
=========  ==================================================================

Header beat 1, cycle counts of the annealing:

=========  ==================================================================
Bits       Field
=========  ==================================================================
[11:0]     sweep cycles of the last sweep
[23:12]    fill cycles of the last sweep
[29:24]    turnaround cycles before the last sweep, saturating at 63
[35:30]    longest turnaround of the event, saturating at 63
[53:36]    total annealing cycles, from the cycle in which the prototype
           unit sends the first broadcast word of sweep 0 to the cycle after
           the last write of the final update
[63:54]    0
=========  ==================================================================

An event of one sweep has no turnaround, and both turnaround fields are
then 0.

A vertex beat gives [11:0] the position y, [15:12] the vertex index and
[32:16] the integer part of M0 of the last sweep (M0 >> 16). The rest is 0.

A track beat holds 12 fields of 5 bits, track 12b + f in bits
[5f + 4 : 5f]. A field is the vertex index in bits [3:0] and the outlier flag
in bit 4. Fields past the last track and bits [63:60] are 0. An event with no
tracks has no track beats.

With the result link ready, the first header beat of an event leaves at
most 128 cycles plus its total annealing cycles after the latest of its last
track beat (for an event ended by a beat with ``tuser`` high, that beat), the
previous result's header and the previous result's last beat.

Between the sweep count of the last sweep S, the turnaround before it A and
its fill F, the period from the last accumulate of the second last sweep to
the last accumulate of the last sweep is A + F + S - 1 cycles.

APB registers
-------------

The registers use APB with one wait state or more. A write fills a pending
register. A write to ``COMMIT`` checks the whole pending set and, if it is
legal, copies it into the committed set, which the block sends to the core.
A slot takes the core's copy when it starts loading and keeps it for its
whole event, so an event is always annealed with one committed set. The
grant, and so the slot's copy, comes after the port has taken the packet's
first beat and before it takes the fifth.

======  ===========  ======  ===========  ================================================
Offset  Name         Access  Reset        Meaning
======  ===========  ======  ===========  ================================================
0x00    ``T_START``  RW      0x0100_0000  start temperature T\ :sub:`0`, 1 or more
0x04    ``T_STOP``   RW      0x0000_0100  stop temperature, 1 or more
0x08    ``COOL``     RW      0x0000_C000  cooling factor c, 1 to 65,535 (c / 65,536)
0x0C    ``CUTOFF``   RW      0x0000_4000  outlier cutoff C, any value
0x10    ``CAP``      RW      0x0000_0020  sweep cap, 1 to 32
0x14    ``COMMIT``   W       \            write 1 in bit 0 to commit the pending set,
                                          bits [31:1] are ignored
0x18    ``STATUS``   R       0            see below
0x1C    ``EVENTS``   R       0            results sent in full since the last core reset,
                                          counted modulo 2\ :sup:`32`
0x20    ``ID``       R       0x5654_0206  block identifier, revision and ``LANES``
======  ===========  ======  ===========  ================================================

A write outside a register's range, a write to a read-only or unused
address, and a read of an unused address return ``apb_pslverr`` and change
nothing. An address that is not a multiple of 4 is unused. Range checks use
the whole 32-bit value (``COOL`` bits [31:16] must be 0, and ``T_START`` and
``T_STOP`` must not be 0). Writing ``COMMIT`` with bit 0 clear has no effect,
and a read of ``COMMIT`` returns 0. A commit whose pending ``T_STOP`` is above its pending ``T_START``
returns ``apb_pslverr`` and commits nothing. Reads of the first five
registers return the pending values.

``STATUS``:

=========  ==================================================================
Bits       Field
=========  ==================================================================
[0]        commit busy: the committed set has not yet reached the core
[1]        core configured: the core holds a committed set
[15:8]     framing errors since the last core reset, saturating
[23:16]    over-length events since the last core reset, saturating
[31:24]    0
=========  ==================================================================

Bits [7:2] read 0. The counts, ``EVENTS`` and the configured bit are copied
from the core across the clock crossing. They may lag the core by up to ten
``pclk`` cycles at the edge that completes the read, and a read that
completes by the twelfth ``pclk`` edge after ``presetn`` rises may return 0.
Commit busy is also 1 while the committed set is sent again after a core
reset.

Requests that meet
~~~~~~~~~~~~~~~~~~

- A commit while an earlier commit is still crossing is accepted. The newer
  set is sent once the earlier one has arrived, and the core never sees a
  mixture of two sets.
- A commit and a slot that starts loading in the same ``clk`` cycle: the
  slot takes the set that the core held before the cycle.
- Both track links offering a first beat in the same cycle: round-robin as
  above.
- The engine finishing an event while the output assembler is still sending
  the previous result: the engine holds the final list and starts no event
  until the assembler has taken it.

Resets
------

Both resets are active low, may be asserted and released at any time, and
act through synchronizers of plain flops, so the block's logic sees both
edges on its own clock. A port-closed flag rises one cycle before the logic
behind a port enters reset and falls one cycle after it leaves. Every ready
and valid output is driven straight from a flop whose next value already has
the flag's next value applied, so no transfer is taken or offered at the
edge where the logic resets. While ``test_mode`` is high, the port-closed
flags are held low so that scan capture sees the ports. The logic reset
comes from the synchronizer's last stage, four scan flops of equal value,
one for each group of units, so the reset pins reach nothing but the
synchronizers' first stage in every mode.

============  ==============  =================================================
Reset         Minimum length  What it does
============  ==============  =================================================
``rst_n``     16 ``clk``      Discards every loaded and annealing event, ends a
                              result packet at once without its last beat,
                              clears ``EVENTS`` and the error counts, and
                              restarts the event number at 0. The core's
                              configuration returns to the reset values until
                              the APB side has sent its committed set again,
                              and the track links stay not ready until then.
                              The next result header has the reset flag set.
``presetn``   8 ``pclk``      Returns every APB register to its reset value,
                              and holds ``apb_pready`` low. The core keeps its
                              configuration and goes on working. The APB side
                              then sends its committed set (the reset values)
                              only after the next commit.
============  ==============  =================================================

At the ports, a transfer may still take place at the first three rising
edges of the port's clock after its reset falls, and none from the fourth
until the reset rises and for five edges after that. An APB access that meets
``presetn`` is held with ``apb_pready`` low until the port opens, and is then
carried out on the reset values.

After ``rst_n`` the APB side sends its committed set without a commit, also
when an APB reset has returned that set to the reset values. When both
resets are asserted together (``presetn`` no later than about 20 ns after
``rst_n``), the core therefore runs with the reset values, which form a
legal schedule. If ``presetn`` falls later, but before the core holds its
set, the core runs with either the committed set or the reset values. Every
event whose first beat was taken before ``rst_n`` rises is discarded,
including one whose result waits to be sent.

Each minimum covers the two synchronizer stages, the port-closed flag, the
clock gates' latches and the one-cycle synchronous reset of the logic, with
margin. After ``rst_n`` rises, the core waits 101 ``clk`` cycles, so that
an APB reset asserted with it has acted, and takes no set before then. The
APB side then sends its committed set within about four ``pclk`` cycles, and
the track links become ready a few ``clk`` cycles later, about 110 ns after
``rst_n`` rises. A port may be used in the first cycle in which it shows ready.

Both crossings are four-phase request and acknowledge handshakes. The
sending side copies its data into a holding register with no reset before it
raises the request, and the receiving side copies that register once the
synchronized request rises. A reset of one side alone returns that side to
idle, and the other side completes or restarts its handshake, so a reset
never changes data while the other side samples it. A commit still crossing
when ``presetn`` falls reaches the core or is lost, never mixed with another
set.

Release 1.3
-----------

This copy describes release 1.3, which adds header beat 0 bit [53]
(``capped``) and reads revision 2 in ``ID``: bits [31:16] are the block
identifier 0x5654, bits [15:8] the revision (1 up to release 1.2, 2 from
release 1.3) and bits [7:0] ``LANES``. Everything else at the ports, cycle
counts included, is as in release 1.2.
