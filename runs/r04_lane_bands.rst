Run r04: lane bands
===================

To make the placement follow the floorplan, each lane was fenced into its band between the bank strip and
the central spine. All variants below ran on one frozen netlist (116,159 cells), so that only the layout
differs.

==========================================  ===========  ============
Variant                                     WNS (ps)     TNS (ps)
==========================================  ===========  ============
no bands                                    -30.1        -746
bands, inclusive, legalizer unguided        -152.9       -2,685
bands, exclusive, repair cells regrouped    -60.7        -7,333
the same with bands at 74% instead of 66%   -62.0        -9,801
==========================================  ===========  ============

The first attempt lost 150 ps in legalizing. Repair had put new buffers inside the bands and had reused lane
inverters to buffer broadcast nets across the die, so the legalizer dragged both kinds to their own group's
band, up to 152 um away:

.. code-block:: text

   g_lane[3].u_lane._20435_  (60.3, 24.0) -> (138.2, 97.7)  lane_3
   g_lane[0].u_lane._20435_  (174.4, 58.0) -> (89.2, 100.4)  lane_0

The fix gives every movable cell, after repair, the band that it stands in (and takes it out of its own
otherwise). The largest move fell to 26 um. The remaining loss against no bands is in the prototype unit,
whose multiplier stages (u_recip -> u_tc_mul and u_shift_mul) stretch over the 48 um wide spine. Wider
spines did not help. The bands were kept, because without them the lanes and the output assembler land away
from their banks and pins, and the worst paths were passed to the RTL owners.
