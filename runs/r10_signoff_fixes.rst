Run r10: sign-off findings on the first routed layout
=====================================================

The first routed layout (run r09, ``build/flow/final.def``) was given to sign-off for
placement, routing, antenna, slack, clocks and electrical checks:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   N/A   antenna      the kit has no antenna rules
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 15 pins over; worst u_reduce_m0._1090_/A 0.908 ns (at most 0.32)
           fail port_buffers: 25 ports meet logic with no buffer or pad between
   FAIL  slack        33 of 36 items passed
           fail hold/shift/SS: -0.044498 ns, presetn to u_apb_reset.u_sync.stage[0]$_DFF_P_/D
   PASS  routing      6 of 6 items passed

Sign-off's setup and functional hold agreed with the flow's: +13.6 ps of hold at SS and +5.2 ps
at FF, against +5.4 ps at FF in the flow. Each failure had a cause that the flow did not see:

- Slew. Three nets were over the 320 ps limit. Two are driven by full adders whose inputs are
  all tied low, which synthesis left in the first reduction tree; one of them ran 91 um across the
  die with a 990 ps edge. The third is an INVx1 in the scan enable tree, which drove nine
  inverters with a 336 ps edge. Nets that hold a constant, by ties or by case analysis, carry no
  timing, so repair passed them by. The clock-tree stage now buffers every constant net longer
  than 20 um (or with more than four loads) next to its driver, and swaps the INVx1, INVx2 and
  BUFx2 cells of the scan enable and test mode trees for the next stronger ones (3 nets and
  741 cells).
- Port buffers. The placement flow never buffered the ports. The clock-tree stage now starts
  with ``buffer_ports`` on inputs and outputs.
- Hold in scan shift. In shift mode the resets are timed inputs on their clocks, and presetn
  reached the first stage of its synchronizer 44 ps too early. The functional constraints make
  that path a false hold path, so the functional repair never saw it. A stage of its own
  (``make shift_hold``) now reads the constraints in shift mode once the tree is built and
  repairs hold there. It found 2 ends and added 145 buffers with its 5 ps margin.

OpenROAD's own timer, given the flow's extraction, showed the same slew misses as sign-off.
It was used to check each change before sign-off ran again:

==============================  ==================  ==================  ==================
Figure                          First route (r09)   Constants, ports,   Case analysis
                                                    shift hold          trees too
==============================  ==================  ==================  ==================
Setup WNS, SS                   +12.3 ps            +13.2 ps            +13.3 ps
Hold WNS, FF                    +5.4 ps             +4.6 ps             +1.9 ps
Slew over 320 ps (SS)           15 pins             10 pins             none (OpenROAD)
Router violations               0                   0                   0
Cells (no taps or banks)        124,947                                 125,298
Utilization                     66.6%                                   66.6%
==============================  ==================  ==================  ==================

The worst functional hold end after the last change is a scan input port,
``scan_in[13]`` into ``g_lane[5].u_lane.line[8][22]`` at +1.9 ps. It meets, but leaves less than
the 5 ps that the repair aims for.

Sign-off ran again on the middle column's layout (slack and electrical only). Slack passed in
every mode and corner, and port buffers and the constant nets passed. The ten pins of the scan
enable tree were the only ones left (0.3249 ns against 0.32 ns), which the last column cures:
OpenROAD's timer found no slew, capacitance or fanout miss there.

Run r11: the RTL of 23:37
-------------------------

A new RTL drop (113,130 cells) went through the whole flow with the scripts above. Placed
timing was -17.4 ps (TNS -268.8 ps) with ideal clocks. Its first
global route left one horizontal edge in lane 3, just below the keep-out, one track over the
reserve, and the flow stopped before detailed routing as it should. With the reserve on M4 to M7
lowered from 0.15 to 0.10, global routing had no congested edge:

==============================  ==============  ==============  ==============
Figure                          Clock tree      Global route    Detailed route
==============================  ==============  ==============  ==============
Setup WNS, SS                   +11.5 ps        +12.1 ps        +10.8 ps
Setup TNS, SS                   0               0               0
Hold WNS, FF                    +5.1 ps         +5.3 ps         +5.7 ps
Edges over the reserve                          0
Router violations                                               0
Cells (no taps or banks)                                        126,378
Utilization                     66.4%                           66.9%
==============================  ==============  ==============  ==============

.. code-block:: text

   clk ss: 25555 registers, insertion 292.5 to 342.5 ps, mean 315.1 ps, skew 50.0 ps
   clk ss: 12 banks, insertion 276.0 to 297.8 ps, mean 286.4 ps, skew 21.8 ps
   clk ff: 25555 registers, insertion 164.6 to 204.3 ps, mean 183.4 ps, skew 39.6 ps
   clk ff: 12 banks, insertion 164.8 to 171.6 ps, mean 167.9 ps, skew 6.9 ps

The banks arrive 29 ps (SS) and 15 ps (FF) ahead of the registers' mean, about as on the RTL of
21:55, but at the fast corner the earliest register comes as early as the earliest bank. Sign-off has not yet run on this layout,
and the slew check by OpenROAD's timer was not repeated on it.
