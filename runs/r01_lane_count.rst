Run r01: lane count from the first synthesis
=============================================

The first RTL that elaborated at the top was synthesized with both legal lane counts, with registers kept
and every flop mappable to a scan twin (``make synth``, ``LANES=6`` and ``LANES=3``).

=============  ===========  ===========
Figure         LANES = 6    LANES = 3
=============  ===========  ===========
Cells          135,935      81,565
Registers      29,285       19,307
Area (um2)     20,155       12,831
Clock miss     127 ps       63 ps
=============  ===========  ===========

Each lane came out at 16,420 cells against 10,500 in the estimate, and the prototype unit at 13,189 against
7,500. Six lanes therefore exceed the 110,000 synthesized cells that sign-off fits in one level, while three
lanes come nearest the planned 88,000 cells but give about 61,000 cycles an event, outside the 24 us share.

Later drops of the RTL brought six lanes down to 113,720 cells (13,001 a lane, run r05), still above
110,000. The flow was carried on at six lanes, which only meet the throughput target. The choice is open,
and the cell counts per unit are in ``build/flow/synth/cells_by_module.txt``.
