Run r08: global and detailed routing
====================================

Global routing uses M1 to M7 for signals and M4 to M7 for clocks. M8 and M9 hold only the supply
mesh. The layer adjustments were judged on the clock-tree database of run r07 (banks through
their own buffers) by global routing alone, with wires estimated from the routes:

=============================================  ====================  ==========  ============
Adjustments (M1, M2, M3, M4 to M7)             Edges into reserve    WNS (SS)    Hold (FF)
=============================================  ====================  ==========  ============
0.25 on every layer                            0                     -41.1 ps    -6.5 ps
0.50, 0.30, 0.10, 0.10                         0                     -40.0 ps    -7.5 ps
0.90, 0.30, 0.30, 0.30                         4                     -38.6 ps    -7.1 ps
0.80, 0.50, 0.30, 0.20                         5                     -36.9 ps    -8.5 ps
0.80, 0.50, 0.25, 0.15 (kept)                  1                     -36.8 ps    -8.5 ps
=============================================  ====================  ==========  ============

No edge ran out of real tracks in any of them. The congested edges in the map were all vertical,
at the mouths of the east banks' pins (around x = 200 to 225 um, y = 75 to 100 um). The kept set
leaves most room on M1 and M2 for pin access and lowers the upper layers' reserve to clear those
edges. Setup and hold are then repaired on the global routes, and the changed nets routed again,
which brought setup to +12.4 ps and hold to +2.3 ps. Run r11 later lowered the reserve on M4 to
M7 to 0.10 for a congested edge in lane 3.

The first detailed route stopped at once, with 627 bank pins that had no access point:

.. code-block:: text

   [ERROR DRT-0073] No access point for g_bank[6].u_bank.u_ram/wd_in[1].

The banks' signal pins are 0.024 um wide M4 shapes on a 0.048 um pitch, and the floorplan had
placed the banks on the row grid only, so their pins fell between the M4 tracks. The floorplan
now places each bank on the 2.16 um grid where rows (0.27 um) and M4 tracks (0.048 um) meet,
and puts the second bank of a lane 8.64 um below the first (a gap of 2.64 um instead of 2.16 um).
This is the one change to a stage before the clock tree. The floorplan checks (30 and 64 items)
and the floorplan test still pass.

With that change the whole flow ran from the floorplan to the GDS (run r09 in the table):

==============================  ==============  ==============  ==============  ==============
Figure                          Placement       Clock tree      Global route    Detailed route
==============================  ==============  ==============  ==============  ==============
Setup WNS, SS                   -23.5 ps        +8.0 ps         +13.0 ps        +12.3 ps
Setup TNS, SS                   -1,753.8 ps     0               0               0
Hold WNS, FF                    -9.4 ps         +5.0 ps         +5.4 ps         +5.4 ps
Edges over capacity                                             0               
Router violations                                                               0
Cells (no taps or banks)        118,994                                         124,947
Utilization                     64.6%           66.2%                           66.6%
==============================  ==============  ==============  ==============  ==============

.. code-block:: text

   clk ss: 25555 registers, insertion 267.7 to 323.3 ps, mean 288.1 ps, skew 55.6 ps
   clk ss: 12 banks, insertion 239.4 to 276.8 ps, mean 263.3 ps, skew 37.4 ps
   clk ff: 25555 registers, insertion 151.0 to 182.3 ps, mean 164.6 ps, skew 31.3 ps
   clk ff: 12 banks, insertion 139.0 to 153.4 ps, mean 147.9 ps, skew 14.4 ps

The skew in these lines is the whole spread of arrivals over the die, not the skew between
registers that share a path. The banks are clocked 25 ps (SS) and 17 ps (FF) ahead of the
registers' mean. Of the 236 registers on port paths, none lies more than 16 ps from the mean at
either corner, checked by a script of its own outside the flow. Detailed routing took under a
minute and ended without violations, and a check of the filled database found none either.
check_antennas finds nothing, because the kit has no antenna rules. The routed timing above comes
from one extraction, annotated to both corners.

Not checked here: sign-off itself. Its runs stopped before any check, because the project held
two lists of open items at the time. Power, IR drop, the DRC deck and LVS on the GDS are also
open. The GDS keeps the banks' LEF view, since the kit has no layout for them.
