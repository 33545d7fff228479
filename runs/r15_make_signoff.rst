Run r15: make signoff from a clean checkout on the r14 layout
============================================================

``RECORD=1 SIGNOFF_JOBS=6 make signoff`` ran from a clean clone of commit
``28ab647`` with an empty ``build/``. It rebuilt the layout of run r14d
exactly (placed -55.9 ps, global route +22.5 ps, one router marker routed
again, 0 left), and the whole sign-off run took 68.6 minutes at ``-j 6``;
the whole target took 100 minutes.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2378 s
       drop/VDD 1.061 % (at most 1.5), 7.43 mV at bank_clock_buffer_11 (205.767, 107.73)
       drop/VSS 1.0866 % (at most 1.5), 7.61 mV at bank_clock_buffer_11 (205.767, 107.46)
   fail rule/M4.W.5 32 of 'Min. horizontal width of M4 : 44nm' at (208.39, 102.54) ...
   fail rule/V0.M1.AUX.3 1 of 'V0 must exactly be the same width as M1 ...' at (139.83, 39.83)
   SIGNOFF OPEN vtx (not signed off): 27 passed; open: drc; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The static drop passed for the first time (1.06% on VDD and 1.09% on VSS,
against 4.84% and 4.22% in run r13). The DRC classes were those of r13,
because this commit did not yet hold the route stage's fix for them.

=================================  =============  ==========
Figure                             r13            r15
=================================  =============  ==========
Setup at SS, functional            +16.2 ps       +25.1 ps
Hold at FF                         +5.9 ps        +3.8 ps
IR drop VDD / VSS                  4.84 / 4.22%   1.06 / 1.09%
DRC items beyond stock classes     33             33
Event of 32 sweeps                 22,959         28,975
Mutants, all / control             27/30, 16/20   27/30, 16/20
Placed cells                       125,539        126,534
=================================  =============  ==========

Of the project's own scripts, ``make check-vt`` failed: 26.5% of the
routed cells were SLVT against the specification's 25%. The setup repair on
global routes, which had been given a 15 ps margin in run r14, resized
every cell of the die for it (15,418 threshold swaps). With that repair
limited to the cells of failing paths, the same layout came out at 22.1%
SLVT, with +15.0 ps of routed setup at SS in the flow. The other scripts
passed: floorplan and scan targets, the sweep check (64 and 1,024 cycles),
the loop report (setup +65.0 ps at SS, hold +3.8 ps at FF, into the entries'
cells), the scan shift, the four-state runs and the views with their
checks.
