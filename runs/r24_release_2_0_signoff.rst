Run r24: sign-off of release 2.0
================================

Run r24 is ``RECORD=1 SIGNOFF_JOBS=6 make signoff`` of commit ``893ad06``
from a clean clone, with an empty ``build/`` and an empty home folder. The
layout inputs are those of run r23 (commit ``3a081db``). Since then only
the 1.5 GHz power workload, two tests and the documents changed. The flow
took 5.4 minutes at 8 threads and rebuilt r23's layout exactly: the routed
DEF, the netlist, the abstract and the GDS are byte-equal to run r23's, and
so is the layout picture.

Both whole sign-off runs then ran side by side at ``-j 6`` each. The
1.41 GHz run ended after 69 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1966 s
   PASS  clocks       16 of 16 items passed, 3515 s
   PASS  power        4 of 4 items passed, 3312 s
   PASS  drc          3 of 3 items passed, 3848 s
   PASS  mutants      2 of 2 items passed, 4128 s
   PASS  faults       5 of 5 items passed, 682 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vtx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The 1.5 GHz run was killed after 30 minutes, with lock, size, design,
structure, grid, equivalence, crossings, LVS, placement, electrical,
parasitics, slack and corners passed. The kernel's out-of-memory killer
stopped its main process (8.9 GB) while a continuous-integration run of the
same commit was building its own layout on the same machine. That run was
started beside the two sign-off runs, which left too little memory for the
three. The 1.5 GHz grade's own steps that read its report failed for want
of the report, and every other own step passed.

Run r24b: the 1.5 GHz run again
-------------------------------

``RECORD=1 SIGNOFF_JOBS=5 make signoff-run GRADE=1500`` ran on r24's build,
beside the 1.41 GHz release run (r24c) and with nothing else started.

It took 104 minutes and passed every check:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2431 s
   PASS  clocks       16 of 16 items passed, 3700 s
   PASS  power        4 of 4 items passed, 3276 s
   PASS  ir           2 of 2 items passed, 4075 s
   PASS  drc          3 of 3 items passed, 4430 s
   PASS  mutants      2 of 2 items passed, 4756 s
   PASS  faults       5 of 5 items passed, 1463 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vtx_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own steps that had failed for want of its report were then run on it,
and passed: the 1.5 GHz targets (118.7 mW against 121.8 mW, and +31.8 ps
of routed setup against +20 ps), the skew report on its SS parasitics
(39.4 ps against 45 ps), the accumulator loop at 666 ps, and the excerpts
in ``runs/``.

Release runs
------------

Both release runs ran on r24's build, each with its own output folder. The
1.41 GHz one, ``signoff run signoff/vtx.toml --release -j 5`` (run r24c),
ran beside run r24b for 106 minutes, and its record check found the 19
main figures within 2% of those that run r24 had written:

.. code-block:: text

   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       5 of 5 items passed, 1524 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vtx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The 1.5 GHz one, ``signoff run signoff/vtx_1500.toml --release -j 8``
(run r24d), ran alone after run r24b for 104 minutes:

.. code-block:: text

   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       5 of 5 items passed, 1765 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vtx_1500: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Figures
-------

The figures of both grades, from the whole runs' reports:

=======================================  ====================  ====================
Figure                                   1.41 GHz (709 ps)     1.5 GHz (666 ps)
=======================================  ====================  ====================
Setup, functional mode, SS / TT / FF     +74.8 / +157.5 /      +31.8 / +114.5 /
                                         +200.1 ps             +157.1 ps
Setup, shift mode, SS                    +446.9 ps             +446.9 ps
Hold, FF / TT / SS                       +5.9 / +10.0 /        +5.9 / +10.0 /
                                         +14.6 ps              +14.6 ps
``clk`` skew at the registers            39.4 ps               39.4 ps
``clk`` port registers from the mean,    13.7 ps (limit 35.5)  13.7 ps (limit 33.3)
worst corner
Clock slew, worst                        49.6 ps (limit 60)    49.6 ps (limit 60)
Power at the workload                    112.9 mW              118.7 mW
Of which the banks, and leakage          65.1 mW, 1.89 mW      68.0 mW, 1.89 mW
Static IR drop, VDD / VSS                1.05% / 1.17%         1.11% / 1.24%
DRC beyond the stock classes             0 (74 of 368          0 (74 of 368
                                         windows)              windows)
Coverage, lines / branches               99.6% / 98.5%         99.6% / 98.5%
Mutants caught, all / control            96.7% / 90.0%         96.7% / 90.0%
Sweep cycles at 1 and 16 prototypes,     64, 1,024, 28,        64, 1,024, 28,
turnaround, 32-sweep event               29,039                29,039
Placed cells, cell area, utilization     133,087, 22,000.9     133,087, 22,000.9
                                         um2, 71.9%            um2, 71.9%
=======================================  ====================  ====================

The mutants check counted 93.3% (28 of 30) caught by the top-level
testbench alone at both grades. The one survivor of every bench is the
merger's ``|offer`` inverted in ``u_merger.busy``, and the control
survivors are ``u_seq.u_const.table_state`` and ``u_seq.last_accumulate``.
Each run's RTL check proved all but 1,227 of 85,546 compare points,
and those rest on 20,000 random cycles. The DRC check ran the deck on 74
of the die's 368 windows, as it draws them, and did not judge 78,564
markers in 14 rules that stock blocks break too. Power, IR drop and the
paths through the banks rest on the banks' typical-only Liberty view, so
they are estimates.

Not run in this record: a whole ``make signoff`` in which both sign-off
runs end. The 1.5 GHz run of ``make signoff`` was stopped by the machine,
and its place was taken by run r24b on the same build.
