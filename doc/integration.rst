Inverurie-VTX integration
=========================

Inverurie-VTX is a hardened ASAP7 block of 225.18 x 150.12 um with twelve
SRAM banks, two clocks and full scan. The correlator deals accepted events
to its copies in turn at up to 1 MHz. Release 2.0 is one layout in two speed
grades, so the correlator places 24 copies at 1.41 GHz or 23 copies at
1.5 GHz. The ports and protocols are specified in the Inverurie-VTX
interface, and the floorplan and clocking in the Inverurie-VTX block
specification.

This guide describes release 2.0, whose layout is built by run r25 and
signed off at both grades by run r26, which rebuilt it byte for byte and
gave the same figures. Figures that name run r22 are those of release 1.2's
layout. Power, IR drop and any path through a bank rest on the banks'
typical-only Liberty view, so those figures are estimates.

Speed grades
------------

The layout is built at the 1.5 GHz grade's period and signed off at both
grades' periods, with the same limits otherwise. Pick the grade by the
number of copies that your correlator places. With N copies sharing 1 MHz of
events, each copy must take one event every N us, and the block holds an
event of 32 sweeps to at most 33,800 cycles.

=========  =======  ======  =========================  ================================
Grade      ``clk``  Copies  Event of 32 sweeps         Functional SDC
=========  =======  ======  =========================  ================================
1.41 GHz   709 ps   24      24.0 us of a 24 us share   ``inverurie_vtx_func_1410.sdc``
1.5 GHz    666 ps   23      22.5 us of a 23 us share   ``inverurie_vtx_func_1500.sdc``
=========  =======  ======  =========================  ================================

The GDS, abstract, netlist, timing models and parasitics are those of the one
layout, and so are the outline, the pins and their order, the supply straps,
the clock insertion delays and the scan chains. The timing models are written
from the 1.5 GHz grade's constraints and serve both grades, because none of
their arcs depends on the period. What differs is the period of ``clk`` and
what follows from it:

====================================================  ==========  ==========
Figure                                                1.41 GHz    1.5 GHz
====================================================  ==========  ==========
``clk`` period                                        709 ps      666 ps
Track links inside the block (355 ps outside)         354 ps      311 ps
Result link inside the block (285 ps outside)         424 ps      381 ps
Scan ports in functional use (a fifth of the period)  141.8 ps    133.2 ps
Your bound from the reset source to ``rst_n``         209 ps      166 ps
Setup slack at SS, sign-off (run r25)                 +87.5 ps    +44.5 ps
====================================================  ==========  ==========

The port delays outside the block are the same at both grades, so the share
inside the block shrinks with the period. The configuration crossings inside
the block are bounded to one ``clk`` period. The power and the static IR drop
also differ by grade (see Supplies), and hold does not.

Views
-----

``make views`` writes every view from the routed layout and checks the
abstract and every SDC file before it ends. Each corner's timing model is
written in a session of its own, with only that corner's libraries loaded,
because a model written with both corners loaded takes the slow
clock-to-output at the fast corner too.

===============  ==================================================  ==============================================
View             File                                                Contents
===============  ==================================================  ==============================================
GDS              ``build/flow/final.gds``                            merged and filled layout with the kit's cells,
                                                                     in which the banks appear by their LEF view,
                                                                     since the kit has no layout for them
LEF              ``build/flow/views/inverurie_vtx.lef``              abstract: outline, 319 signal pins, two supply
                                                                     pins, obstructions with the keep-out open
Netlist          ``build/flow/views/inverurie_vtx.v``                routed netlist without fill and tap cells
Liberty          ``build/flow/views/inverurie_vtx_ss.lib``,          timing models at SS (0.63 V, 100 C) and FF
                 ``build/flow/views/inverurie_vtx_ff.lib``           (0.77 V, 0 C), functional mode
SPEF             ``build/flow/views/inverurie_vtx_ss.spef``,         parasitics extracted from the routed layout
                 ``build/flow/views/inverurie_vtx_ff.spef``
SDC              ``build/flow/views/inverurie_vtx_func_1410.sdc``,   constraints of the functional mode at each
                 ``build/flow/views/inverurie_vtx_func_1500.sdc``,   grade, and of the scan shift mode
                 ``build/flow/views/inverurie_vtx_shift.sdc``
===============  ==================================================  ==============================================

Read your grade's functional SDC for the functional mode and
``inverurie_vtx_shift.sdc`` for scan shift. Each stands alone. It sources
no file and gives the clocks, port delays, case analysis and exceptions as
numbers, in ps and fF. The reason for each exception is given with it in the
block's own constraints and below. The SDC files have no input driver,
because your cells drive the ports.

The kit has one set of extraction rules, so the two SPEF files carry the same
parasitics to within rounding. The netlist and SPEF names match, and you can use them for flat
timing of the block inside the top.

Placing the instances
---------------------

Place every instance in R0, the orientation of the abstract, with its origin
on a multiple of 0.048 um in x and y. The signal pins then fall on the M4
and M5 tracks of the top. The abstract obstructs M1 to M9 over the whole
outline except the keep-out, so the top routes no wire across an instance and
reaches it only at its pins. Leave routing channels beside the west, east and
south edges, where the pins stand.

The northeast 30 x 30 um of the outline (x from 195.18 um, y from
120.12 um) is kept for the die's process and temperature monitor. It holds
no rows, cells or wiring of the block on M1 to M7, and the abstract has no
obstruction there on those layers. The block's own supply straps cross it on
M8 (nine VDD and ten VSS straps, the lowest of which enters it by 0.52 um)
and on M9 (three of each), and only these 25 shapes are obstructed in the
keep-out. A monitor placed there can use M1 to M7 and must stay clear of
those straps on M8 and M9.

Pins
~~~~

Every signal pin sits on the die edge. Positions are pin centres in um from
the southwest corner, in run r20. Release 1.2 builds its floorplan and
pins with release 1.1's unchanged scripts and netlist, and release 1.3's
frozen-layer check found 0 pin changes against release 1.2. Release 2.0
places every pin from a table written from release 1.2's layout, so its
positions equal release 1.2's, and both grades share them.

=================================  =====  =====  ===================
Pins                               Edge   Layer  Position
=================================  =====  =====  ===================
``trk0_*`` (68)                    west   M4     y 75.08 to 144.97
``trk1_*`` (68)                    west   M4     y 37.74 to 74.99
``res_*`` (68)                     east   M4     y 12.97 to 42.64
``apb_*`` (77)                     south  M5     x 99.85 to 120.30
``clk``                            south  M5     x 112.57
``pclk``                           south  M5     x 110.99
``rst_n``                          south  M5     x 17.58
``presetn``                        south  M5     x 95.82
``test_mode``                      south  M5     x 59.15
``scan_*`` (33)                    south  M5     x 5.82 to 219.32
=================================  =====  =====  ===================

The scan pins of chain i sit under the strip of the core that the chain
covers, so they are spread along the whole south edge.

Supplies
--------

The block has one supply, ``VDD``, and one ground, ``VSS``, with no ring. Its
own grid runs from M1 and M2 rails through straps on M5, M6 and M7 up to a
mesh on M8 and M9, and the straps of that mesh are the block's supply pins.
Each bank has its own M5, M6 and M7 straps, which carry its current up to the
M8 straps over it.

=====  ==========  =====  =====  ========  ===================  =================================
Layer  Direction   Width  Pitch  Count     First VSS, VDD edge  Extent
=====  ==========  =====  =====  ========  ===================  =================================
M9     vertical    1.6    10.8   21, 21    x 3.36, 5.96         y 2.151 to 147.969
M8     horizontal  0.96   3.0    49, 48    y 2.68, 4.18         x 2.16 to 223.02 (VSS), 223.56 (VDD)
=====  ==========  =====  =====  ========  ===================  =================================

Sizes are in um, and counts are given for VSS and VDD. A VSS strap and a VDD
strap stand 1.0 um apart on M9 and 0.54 um apart on M8, and each pair
repeats at the pitch. The straps stop 1.62 to 2.16 um inside the outline,
and the abstract obstructs M8 and M9 around them up to the outline. Your
grid can therefore reach them only from above, with straps on the pad layer
over the instance and vias onto its M9 straps (in OpenROAD, a macro grid
that connects ``Pad`` to ``M9``). Land on every M9 strap of both nets,
because the block's drop was measured with all 21 M9 pin shapes of each net
held at the supply.

The chip's static IR drop of 3% per rail is shared: 1.5% (10.5 mV of 0.7 V)
inside the block, measured from its M9 pins, and 1.5% in your grid from the
bumps to those pins. The power and the drop grow with the clock, so each
grade has its own figures:

==========================================  ==================  ==================
Figure (release 2.0, run r25)               1.41 GHz            1.5 GHz
==========================================  ==================  ==================
Power per instance at the workload          112.2 mW            118.0 mW
Of which the twelve banks                   65.1 mW             68.1 mW
Current per rail                            160 mA              169 mA
Static IR drop inside the block, VDD        0.99%               1.05%
Static IR drop inside the block, VSS        1.17%               1.25%
==========================================  ==================  ==================

Release 1.2 (run r22) drew an estimated 111.2 mW per instance at 1.41 GHz
and the workload's activity, of which the twelve banks took 65.1 mW, so each
rail carried about 160 mA. It measured 1.21% (8.47 mV) on VDD and 1.18%
(8.23 mV) on VSS inside the block, both at clock buffers of lane 3. These
drops are estimates too, and they were within the block's share.

Clocks
------

=========  =====================  ==========================================
Port       Period                 Use
=========  =====================  ==========================================
``clk``    709 ps (1.41 GHz) or   core, and 10 ns in scan shift
           666 ps (1.5 GHz)
``pclk``   10 ns                  APB and its side of the configuration
                                  crossing
=========  =====================  ==========================================

The two clocks are asynchronous, and the block joins them only through its
own synchronizers. ``clk`` enters at the south centre and drives the block's
own tree. Treat each instance's ``clk`` and ``pclk`` pins as sinks with the
insertion delays of the timing models.

The clock figures belong to the layout, so both grades share them.

=======================================================  ==================  ==================
Figure (release 2.0, run r25)                            SS                  FF
=======================================================  ==================  ==================
``clk`` mean arrival at the registers (sign-off)         317.1 ps            185.7 ps
``clk`` port registers, farthest from the mean           12.0 ps             11.5 ps
(sign-off)
``clk`` pin capacitance (model)                          2.48 fF             2.93 fF
``pclk`` mean arrival at the registers (sign-off)        122.4 ps            70.1 ps
``pclk`` pin capacitance (model)                         2.95 fF             3.40 fF
=======================================================  ==================  ==================

The timing models give each clock's insertion delay as tables of the input
slew (``min_clock_tree_path`` and ``max_clock_tree_path`` of the clock
pins). The port budgets count from the mean arrival at the block's
registers. The registers of the track router, the event builder and the APB
master must therefore be clocked at that mean arrival, which means that
your tree must deliver ``clk`` and ``pclk`` to each instance's pins ahead of
those registers by the mean arrivals in the table. Sign-off's mean is taken
over the registers and includes the 5% OCV derates and its own clock slew.
Release 2.0's tree is built anew at 666 ps, and release 1.2's gave 398.0 ps
(SS) and 223.1 ps (FF) on ``clk`` and 127.9 and 70.5 ps on ``pclk`` (run
r22), so balance your tree to the release that you place.

Resets
------

``rst_n`` and ``presetn`` are active low and asynchronous. Each passes
through a two-flop synchronizer on its own clock. Both may be asserted and
released at any time and in either order. Hold ``rst_n`` low for at least 16
``clk`` cycles and ``presetn`` for at least 8 ``pclk`` cycles, with the
clocks running.

At power-up, assert both and release them in either order. After ``rst_n``
rises the core waits 101 ``clk`` cycles, the APB side then sends its
committed set, and the track links become ready about 110 ns after ``rst_n``
rises. A core reset discards every event that the block holds, so the
correlator must not count on the results of events dealt before it. A reset
of one domain alone is described in the Inverurie-VTX interface, section
Resets.

Port budgets
------------

The SDC files give every port delay from the clock edge at the port. The
block was signed off with the same delays counted from its mean register
arrival (see Clocks). Every minimum delay is 0.

=================================================  =====  =========  ========================
Ports                                              Clock  Direction  Max delay
=================================================  =====  =========  ========================
``trk*_tdata``, ``tvalid``, ``tlast``, ``tuser``   clk    in         355 ps
``trk*_tready``                                    clk    out        355 ps
``res_tdata``, ``tvalid``, ``tlast``, ``tuser``    clk    out        285 ps
``res_tready``                                     clk    in         285 ps
``apb_*`` inputs                                   pclk   in         5,000 ps
``apb_prdata``, ``pready``, ``pslverr``            pclk   out        5,000 ps
``scan_in[14:0]``, ``scan_out[14:0]``              clk    in, out    a fifth of the period
                                                                     (see Speed grades), and
                                                                     2,000 ps in scan shift
``scan_in[15]``, ``scan_out[15]``                  pclk   in, out    2,000 ps
=================================================  =====  =========  ========================

The track and result delays are the same at both grades, and Speed grades
gives the share of each grade's period that stays inside the block.

The block was timed with a ``BUFx2_ASAP7_75t_R`` driving every input, 10 fF
on every output, 21 ps of setup and 8 ps of hold uncertainty on both clocks,
and 5% OCV derates (10% on the banks, which have a typical view only).

Timing models
-------------

Each model is one cell, ``inverurie_vtx``, in library ``inverurie_vtx_ss``
or ``inverurie_vtx_ff``. Use the SS model for setup and the FF model for
hold. Both are written from ``inverurie_vtx_func_1500.sdc``, with the
extracted parasitics of the routed layout and the propagated clock tree, and
they serve both grades. A model contains setup and hold arcs from ``clk`` or
``pclk`` at every clocked input, clock-to-output arcs at every output, the
insertion delay of both trees, each clock's minimum period and pulse width,
and pin capacitances and limits.

The models leave out the following, and the top must apply the first two
itself:

- The reset bounds. Inside the block the wire from ``rst_n`` to its first
  synchronizer stage is bounded to 500 ps and from ``presetn`` to 2,000 ps,
  with no clock latency and no hold check. A model turns each into a setup
  arc against ``clk`` or ``pclk``, which would time the reset as a
  synchronous input. Time each instance's reset pins as asynchronous
  instead. Apply ``set_max_delay -ignore_clock_latency`` from your reset
  source to every ``rst_n`` pin, of one ``clk`` period less the 500 ps
  inside (Speed grades gives it for each grade), and of 8,000 ps to every
  ``presetn`` pin, each with ``set_false_path -hold``, so that the path from
  the source to the first stage stays within one period of its clock.
- The clock-crossing bounds. The configuration and status crossings inside
  the block are bounded to one ``clk`` period each way in the functional
  mode and 10,000 ps in scan shift, with no hold check. They lie inside the
  block and were met at its sign-off, so a model has no arc for them. Keep ``clk``
  and ``pclk`` asynchronous in the top. If you time the block flat from its
  netlist and SPEF, apply the same bounds between the clocks at each
  instance's ``clk`` and ``pclk`` pins, as in the block's SDC files.
- The scan shift mode. ``scan_en`` and ``test_mode`` have no arcs, and the
  shift mode is timed flat with ``inverurie_vtx_shift.sdc``.
- The input driver of the block's own constraints, so that your own cells
  drive the ports.

Scan
----

Every register is a scan flop. Chains 0 to 14 hold ``clk`` registers
(1,884 to 1,887 flops each in release 2.0, run r25) and chain 15 holds
``pclk`` registers (499 flops), so no chain mixes clocks. The spare flops are on
no chain. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``.

=============  ==============  ==============
Port           Functional      Scan shift
=============  ==============  ==============
``test_mode``  0               1
``scan_en``    0               1
``clk``        709 or 666 ps   10 ns
``pclk``       10 ns           10 ns
=============  ==============  ==============

``test_mode`` holds the port-closed flags low, so that scan capture sees the
ports. The reset pins reach only the synchronizers' first stage in every
mode. ``scan_en`` also enables every clock gate. Both must be held at 0 in
functional use. For capture, ``scan_en`` falls to 0 while ``test_mode``
stays at 1. Neither SDC file covers that state, so capture is not timed.

Events and results
------------------

An event is one packet on either track link, with ``tuser`` high on its first
beat and ``tlast`` on its last, of up to 384 tracks, two to a beat. The first
beat carries the correlator's 22-bit event identifier. The block grants one
link for a whole packet, and its queues hide the grant order, so match each
result to its event by the identifier in the result header. Results leave on
the result link in grant order. A result packet is two header beats, one
beat for each vertex and the track indices, 12 to a beat.

The links take no event until the core holds a configuration. After a core
reset the core receives the APB side's committed set (the reset values
unless a set was committed) about 110 ns after ``rst_n`` rises, and
``STATUS`` bit 1 then reads 1. An event of 32 sweeps took 29,039 cycles in
the testbench's 32-sweep run in runs r20, r22, r23 and r25. The
24 us share at 1.41 GHz is 33,840 cycles, and the 23 us share at 1.5 GHz
is 34,500 cycles. With the result link ready, the first header beat leaves at
most 128 cycles plus the event's annealing cycles after its last track beat.
The packet formats, registers and error rules are given in the
Inverurie-VTX interface.

Spare cells
-----------

Release 2.0 keeps release 1.2's groups of spare cells for a metal-only fix
(107 groups of 12 cells in runs r22 to r25). A group
holds two scan flops, NAND2, NOR2, two inverters, AOI21, OAI21,
XOR2, an AO22 as a 2:1 select, a buffer and the tie-low cell that holds
their inputs. Their instance names start with ``spare_``, then the column
and row of the group (``spare_c05r01_ff0``). Each is fixed and do-not-touch.
Its inputs, the flops' clock, scan and enable pins included, are tied low,
and its outputs are open. They draw only leakage. Every logic cell has a
group within 15 um.

Releases 1.3 and 2.0
--------------------

Release 2.0 carries release 1.3's function in its RTL. Header beat 0 bit
[53] carries the ``capped`` flag, and ``ID`` reads 0x5654_0206 (the
Inverurie-VTX interface). Its outline and ports are those of releases 1.2
and 1.3, with every pin placed from a table written from release 1.2's
layout, so an instance can be replaced in place. The abstract of run r26
(the layout of run r25) is byte-equal to those of releases 1.2 and 1.3,
both rebuilt from commit ``0d62f24`` by run r26d.

Release 1.3 made the same change as a metal-only ECO of release 1.2. Its
base layers, outline, pins, their order and the abstract are those of
release 1.2, so an instance of release 1.2 can be replaced by one of 1.3 in
place. It takes 12 spares of groups ``spare_c05r01``, ``spare_c11r00`` and
``spare_c06r00``. Its views are rebuilt from commit ``0d62f24`` by
``make eco-views`` into ``build/eco/flow/views``.

Two chains grow by one flop each, with one more inversion along the chain:

=========  ===========  ===========  ==========================================
Chain      Release 1.2  Release 1.3  Flop added
=========  ===========  ===========  ==========================================
8          1,884        1,885        ``spare_c05r01_ff0`` (the flag at the
                                     sequencer), ahead of
                                     ``u_seq.ev_sweep_cycles[10]``
14         1,885        1,886        ``spare_c11r00_ff0`` (header bit 53), ahead
                                     of ``u_out.header0[52]``
=========  ===========  ===========  ==========================================

Every other chain keeps its length. The chain lists of both releases are
written by the flow (``reports/scan_chains.txt`` of each).

