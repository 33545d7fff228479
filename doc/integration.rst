Inverurie-VTX integration
=========================

Inverurie-VTX is a hardened ASAP7 block of 225.18 x 150.12 um with twelve
SRAM banks, two clocks and full scan. The correlator places 24 copies of it.
The ports and their protocols are specified in the interface specification,
and the floorplan and clocking in the block specification.

Note that the block is not signed off yet. The views come from the routed
and filled layout of the flow's last run.

Views
-----

``make views`` writes every view from the routed layout. Each corner's
timing model is written in a session of its own, with only that corner's
libraries loaded, because a model written with both corners loaded takes the
slow clock-to-output at the fast corner too.

===============  ============================================  ==============================================
View             File                                          Contents
===============  ============================================  ==============================================
GDS              ``build/flow/final.gds``                      layout with the kit's cells; the banks appear
                                                               by their LEF view, since the kit has no layout
                                                               for them
LEF              ``build/flow/views/inverurie_vtx.lef``        abstract: outline, 319 signal pins, two
                                                               supply pins, obstructions
Netlist          ``build/flow/views/inverurie_vtx.v``          routed netlist without fill and tap cells
Liberty, SS      ``build/flow/views/inverurie_vtx_ss.lib``     timing model at 0.63 V and 100 C
Liberty, FF      ``build/flow/views/inverurie_vtx_ff.lib``     timing model at 0.77 V and 0 C
SPEF             ``build/flow/views/inverurie_vtx_ss.spef``,   parasitics extracted from the routed layout
                 ``build/flow/views/inverurie_vtx_ff.spef``
SDC              ``build/flow/views/inverurie_vtx.sdc``        functional constraints as the block was timed
===============  ============================================  ==============================================

The kit has one set of extraction rules, so the two SPEF files carry the same
parasitics. The netlist and SPEF names match, and you can use them for flat
timing of the block inside the top.

Outline and pins
----------------

The die is 225.18 x 150.12 um, and the core is inset by 2.16 um on every
side. Every signal pin sits on the die edge. Positions are pin centres in um,
measured from the southwest corner.

=================================  =====  =====  ===================
Pins                               Edge   Layer  Position
=================================  =====  =====  ===================
``trk0_*`` (68)                    west   M4     y 75.08 to 111.85
``trk1_*`` (68)                    west   M4     y 36.40 to 74.99
``res_*`` (68)                     east   M4     y 32.75 to 60.11
``apb_*`` (77)                     south  M5     x 95.34 to 113.00
``clk``                            south  M5     x 112.57
``pclk``                           south  M5     x 101.68
``rst_n``, ``presetn``             south  M5     x 83.63, 89.00
``test_mode``                      south  M5     x 87.08
``scan_in``, ``scan_out``,         south  M5     x 5.82 to 219.32
``scan_en`` (33)
=================================  =====  =====  ===================

The scan pins of chain i sit under the strip of the core that the chain
covers, so they are spread along the whole south edge.

The LEF obstructs every layer from M1 to M9 over the whole outline, so the
top routes no wire across the block and reaches it only at its pins.

Keep-out
~~~~~~~~

The northeast 30 x 30 um of the outline (x from 195.18, y from 120.12) is
reserved for the die's process and temperature monitor. It holds no rows, no
cells and no signal wiring of the block on M1 to M7. Only the block's M8 and
M9 supply straps cross it. In the LEF it is obstructed like the rest of the
outline, so the abstract needs a cut-out there before the monitor can be
placed inside the block's outline.

Supplies
--------

The block has one supply, ``VDD``, and one ground, ``VSS``, with no ring. Its
own grid runs from M1 and M2 rails through straps on M5, M6 and M7 up to a
mesh on M8 and M9, and the straps of that mesh are the block's supply pins.
The top connects its grid to them.

=====  ==========  =====  =====  =====  ===================  ==================
Layer  Direction   Width  Pitch  Count  First VSS, VDD edge  Extent
=====  ==========  =====  =====  =====  ===================  ==================
M9     vertical    1.6    21.6   11     x 3.36, 5.96         y 2.151 to 147.969
M8     horizontal  1.6    21.6   7      y 3.36, 5.96         x 2.16 to 223.02
=====  ==========  =====  =====  =====  ===================  ==================

Sizes are in um, and each count is per net. A VSS strap and a VDD strap stand
1.0 um apart, and each pair repeats at the pitch.

The whole sign-off run r13 measured a static drop of 4.84% on VDD and
4.22% on VSS at the banks, against the block's 1.5% share. The banks' columns
at the west and east edges need the strongest feed from your grid, and the
block's grid over them is not final.

Clocks and resets
-----------------

=========  ==========  =================================================
Port       Period      Use
=========  ==========  =================================================
``clk``    709 ps      core; 10 ns in scan shift
``pclk``   10 ns       APB and its side of the configuration crossing
=========  ==========  =================================================

The two clocks are asynchronous, and the block joins them only through its
own synchronizers. ``clk`` enters at the south centre and drives the block's
own tree. The tree's insertion delay is given in the timing models, so your
tree must allow for it.

``rst_n`` and ``presetn`` are active low and asynchronous. Each passes through
a two-flop synchronizer on its own clock. The minimum reset lengths (16
``clk`` and 8 ``pclk`` cycles) are given in the interface specification. The
SDC bounds the wire from ``rst_n`` to its first stage to 500 ps and from
``presetn`` to 2,000 ps, and checks no hold on either.

``test_mode`` and ``scan_en`` must be held at 0 in functional use. The
functional SDC sets both to 0 by case analysis.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers, not
from the ``clk`` pin. The written SDC names the register whose arrival is
nearest that mean as the ``-reference_pin`` of each delay. Every minimum
delay is 0.

=========================================  =====  ==========  ============
Ports                                      Clock  Direction   Max delay
=========================================  =====  ==========  ============
``trk*_tdata``, ``tvalid``, ``tlast``,     clk    in          355 ps
``tuser``
``trk*_tready``                            clk    out         355 ps
``res_tdata``, ``tvalid``, ``tlast``,      clk    out         285 ps
``tuser``
``res_tready``                             clk    in          285 ps
``apb_*`` inputs                           pclk   in          5,000 ps
``apb_prdata``, ``pready``, ``pslverr``    pclk   out         5,000 ps
``scan_in[14:0]``, ``scan_out[14:0]``      clk    in, out     a fifth of
                                                              the period
``scan_in[15]``, ``scan_out[15]``          pclk   in, out     2,000 ps
=========================================  =====  ==========  ============

The block was timed with a ``BUFx2_ASAP7_75t_R`` driving every input, 10 fF
on every output, 21 ps of setup and 8 ps of hold uncertainty on both clocks,
and 5% OCV derates (10% on the banks, which have a typical view only).

Timing models
-------------

Each model is one cell, ``inverurie_vtx``, in library ``inverurie_vtx_ss``
or ``inverurie_vtx_ff``. Use the SS model for setup and the FF model for
hold. Both come from the functional constraints, with the extracted
parasitics of the routed layout and the propagated clock tree.

A model contains:

- setup and hold arcs from ``clk`` or ``pclk`` at every clocked input
  (``rst_n`` and ``presetn`` have setup arcs only),
- clock-to-output arcs at every output,
- the insertion delay of both trees, and each clock's minimum period and
  pulse width,
- pin capacitances, limits, and the ``VDD`` and ``VSS`` power pins.

It leaves out:

- the input driver of the block's SDC, so that your own cells and tree drive
  the ports (a model written with the driver in place was the same),
- clock uncertainty, except in the minimum period (which rises by the 21 ps
  of setup uncertainty),
- the OCV derate on clock-to-output and insertion delays (the setup and
  hold arcs carry the block's derates),
- the scan shift mode (``scan_en`` and ``test_mode`` have no arcs).

The figures below are read from the models at a 20 ps clock slew and a 10 fF
load.

=====================================  ==================  ==================
Figure                                 SS                  FF
=====================================  ==================  ==================
``clk`` insertion delay, min / max     270.6 / 348.0 ps    162.4 / 216.0 ps
``pclk`` insertion delay, min / max    108.3 / 124.3 ps    62.6 / 70.7 ps
``res_tvalid`` clock-to-output         578.4 ps            335.0 ps
``trk0_tvalid`` setup / hold           -104.1 / 219.2 ps   -79.5 / 140.6 ps
``clk`` minimum period                 698.2 ps            412.5 ps
``clk`` pin capacitance                2.47 fF             2.93 fF
=====================================  ==================  ==================

The clock-to-output and setup and hold arcs are given at the ``clk`` pin,
with the insertion delay in them. Because the port budgets count from the
block's mean clock arrival with a minimum delay of 0, the registers outside
must be clocked about as late as the block's own, which the hold figures
show.
