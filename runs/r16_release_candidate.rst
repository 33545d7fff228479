Run r16: make signoff from a clean checkout, SIGNOFF PASS
========================================================

``RECORD=1 SIGNOFF_JOBS=6 make signoff`` ran from a clean clone of commit
``2136259`` with an empty ``build/``. The commit adds to run r15 the route
stage's fix for the two DRC classes (run r14p) and the global-route setup
repair limited to the cells of failing paths. The whole target took
98 minutes: 8.6 for the flow to GDS, 72.6 for the whole sign-off run at
``-j 6``, and the rest for the project's scripts.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1898 s
   PASS  ir           2 of 2 items passed, 3295 s
       drop/VDD 1.0624 % (at most 1.5), 7.44 mV at bank_clock_buffer_11 (205.767, 107.73)
       drop/VSS 1.0863 % (at most 1.5), 7.6 mV at bank_clock_buffer_11 (205.767, 107.46)
   PASS  drc          3 of 3 items passed, 4064 s
       note: the deck ran on 74 of the die's 368 windows; --seed draws others
       note: 74458 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4330 s
   SIGNOFF PASS vtx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own scripts then passed: floorplan and scan targets, SLVT
share (22.1% of 127,266 cells), the sweep check (``runs/sweep_check.txt``),
the loop report (``runs/loop_paths.txt``), the excerpts, the scan shift
through all 16 chains with one cut chain reported broken, the four-state
runs of the netlist and of every testbench run, and the hand-off views with
the checks of their abstract and SDC files (``11 passed, 0 failed``).

=================================  =============  ==========  ==========
Figure                             r13            r15         r16
=================================  =============  ==========  ==========
Setup at SS, functional            +16.2 ps       +25.1 ps    +21.6 ps
Hold at FF                         +5.9 ps        +3.8 ps     +6.1 ps
IR drop VDD / VSS                  4.84 / 4.22%   1.06 /      1.06 /
                                                  1.09%       1.09%
DRC items beyond stock classes     33             33          0
SLVT share                         21.8%          26.5%       22.1%
Accumulator loop, setup SS         +53.8 ps       +65.0 ps    +56.0 ps
Accumulator loop, hold FF          +7.0 ps (a     +3.8 ps     +42.7 ps
                                   scan path)
Mutants, all / control             27/30, 16/20   27/30,      27/30,
                                                  16/20       17/20
Placed cells                       125,539        126,534     127,266
Power at the workload              118.1 mW       118.5 mW    118.1 mW
=================================  =============  ==========  ==========

The loop's hold figure of r16 is timed into the entries' data pins; r13 and
r15 took the scan path between two entries. The placed slack of this layout
is -55.9 ps at SS with ideal clocks (``make report`` on the same placement,
in the CI run of the same commit), so the placement target stays open on the
project's own list. The DRC deck judged 74 of the 368 windows with the
default draw; run r14p drew a second set (``--seed 2``) on the same route
stage. The continuous-integration script ran on the same commit from a clean
clone with an empty home folder: 18 steps passed, none failed, in 70 minutes
on a loaded machine, and it rebuilt the same ``final.def``.

Release run
-----------

``signoff run signoff/vtx.toml --release -j 8 --out build/signoff/release``
on the same build took 60 minutes:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
