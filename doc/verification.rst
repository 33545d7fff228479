Verification notes
==================

The block is verified against the bit-exact reference model in ``model/``.
The model writes each case's track beats and expected result beats into
``tests/cases/``, and the top-level testbench (``tb/``) sends the beats,
checks both link protocols and APB, and compares every result packet.
The testbench was written from the specification and the interface
document, not from the RTL. Unit benches in ``tests/unit/`` compare the lane,
reciprocal, reduction trees, accumulators, prototype unit and sequencer
bit-exactly with the arithmetic of the model.

The RTL keeps 16 bits of the posterior (G x R) >> e with no limit, which the
block specification shows to be enough. The model asserts that no posterior
reaches 2\ :sup:`16`. The model test ``test_posterior_below_one`` takes
every Z of 21 bits with the largest legal G, and sees the assertion trip on
a G above Z.

Testbench runs
--------------

=====================  ========================================================
Run                    What it shows
=====================  ========================================================
``workload``           three events back to back at a cap of 12, one at one
                       prototype and one reaching 16; FIGURE lines for the
                       sweep and turnaround limits
``sweeps32``           a 32-sweep event that grows as fast as the split rule
                       allows (1, 2, 2, 4, 4, 8, 8, then 16 prototypes), at
                       the event bound; FIGURE event_cycles_32
``backpressure``       random stalls on both track links and the result link
``sizes``              0, 1, 383, 384 and 385 tracks, both framing errors,
                       from a random start state; then ``STATUS`` and
                       ``EVENTS`` read back to back across core resets of 400
                       and 16 cycles, and a read held by an APB reset while
                       six results complete
``dr4``                a 16-prototype event followed by a one-prototype event
``apb``                range checks, a commit during an event, a commit while
                       another is crossing
``resets``             each reset alone in mid-packet, mid-anneal, mid-result
                       and mid-crossing, at the minimum length, alone and
                       together, and at every offset of a port transfer; once
                       more from a random start state
``review``             the design-review events: close vertices, one and two
                       vertices, weight-1 pair, cooling factor 0.98
``waiting``            both links waiting while the result link stalls
``stress``             174 events built to expose arithmetic: shifts at a
                       rounding boundary, 64 tracks on one lane, first-moment
                       ties, splits at the critical temperature; ``EVENTS``
                       read back to back against the crossing's lag of ten
                       ``pclk`` cycles
=====================  ========================================================

Every run holds the two track links, the result link and APB to the
interface's reset windows from time 0, the power-up reset included. Each
port must be closed from the fourth edge of its clock after its reset falls
through the fifth edge after the reset rises. A transfer at the first three
edges of the power-up reset comes from the start state, so its content is
not compared, and every other transfer is. A ``STATUS`` or ``EVENTS`` read
passes when each field holds a value that the core held in the ten ``pclk``
cycles before the edge that completed the read, or 0 within ten ``pclk``
cycles of the end of an APB reset.

The two random-start runs (``sizes`` and the second ``resets``) name their
start state with a simulator seed, chosen so that the output assembler
powers up idle with its port valid high. About one start state in 45 does
this, and the testbench cannot set it from outside. A change of simulator
version or of register names can move a seed to another state, so the seeds
must be chosen again after such a change.

Four-state runs
---------------

The testbench and the unit benches run in Verilator, which starts every
register and bank word at a random value. Two more checks start them
unknown instead, in the four-state simulator:

- ``make xprop-sim`` releases both resets after their minimum lengths and
  watches every control output for 40 ``pclk`` cycles. It runs the RTL, the
  synthesized netlist, the netlist again with ``presetn`` asserted 20 ns
  after ``rst_n``, and an RTL with the reset of the result beat's framing
  flops removed, which must fail.
- ``make bench4`` runs every testbench run on the RTL, and the workload run
  on an RTL whose lanes take a slot's position unmasked, which must fail.

Both found a fault that the two-state runs had hidden. In the configuration
crossing the core could take a configuration from the APB side before the
APB reset had reached it. Random start states showed it capturing a set
with a sweep cap of 51. The core now ignores a request until 101 ``clk``
cycles after its reset and then asks again. In the lanes, a slot past the
event's track count read a bank word that was never written. Its weight
was forced to zero but its position was not, so an unknown position reached
the moment sums through the multipliers, and the prototype unit stalled.
Both the weight and the position are now masked.

Own sign-off scripts
--------------------

Beside the sign-off command, ``make signoff`` runs the project's own scripts
on the same layout. Each was seen to fail on a bad input:

=================================  ========================================  ====================================
Script                             What it checks                            Bad input that fails it
=================================  ========================================  ====================================
``scripts/check_vt.py``            SLVT share of the logic cells, at most    three SLVT cells in ten, and a
                                   25%                                       netlist with no cells
                                                                             (``tests/checks``)
``scripts/check_sweeps.py``        the workload run's three events at the    a sweep of 1,025 cycles, a missing
                                   cap of 12, and each last sweep against    FIGURE line, two events, 13 sweeps
                                   (384 / ``LANES``) x prototypes            (``tests/checks``)
``scripts/report_loop.tcl``        worst accumulator-loop setup and hold     the r13 layout timed with a 640 ps
                                   at SS and at FF into the entries' data    clock (-15.2 ps of setup at SS,
                                   pins, on sign-off's parasitics, at each   exit 1), and a missing SPEF (exit 2)
                                   grade's period
``scripts/report_skew.tcl``        skew of ``clk`` at the registers at SS    a limit of 5 ps, which no tree of
                                   on sign-off's parasitics, at most 45 ps   this size meets, and a missing SPEF
                                                                             (``tests/checks/run_skew.sh``)
``scripts/excerpt_reports.py``     the loop report has a setup and a hold    an FF report without its hold path,
                                   path at each corner, and the sweep        and a sweep output without its
                                   check's output its verdict, before both   verdict line (``tests/checks``)
                                   are written into ``runs/``
``scripts/check_targets.py``       power at the workload at most 121.8 mW    a power and a margin miss, a power
                                   at the 1.5 GHz grade (reported only at    of 121.9 mW, a met target with its
                                   1.41 GHz), and routed setup at SS in      pending row, a row of the other
                                   both modes at least 20 ps at each         grade, a report without the figures
                                   grade, from sign-off's report, a miss     and no report (``tests/checks``)
                                   only with its pending row (rows of the
                                   1.41 GHz grade end ``-1410``)
``scripts/check_floorplan.tcl``    the spare groups: count and mix, share    a group removed, a spare removed,
(spares, stage ``placed``)         of the logic cells, every logic cell      one in the keep-out, a spare flop's
                                   within 15 um of a group, none in the      clock pin on ``clk``, and a spare
                                   keep-out or on a bank, inputs of unused   listed as taken that is unused
                                   spares tied, no unused spare flop on a    (``tests/floorplan/run_spares.sh``)
                                   clock, and the spares in use exactly
                                   those that an ECO took
``tests/xprop/run.sh``             no unknown control output after reset     an RTL without the framing flops'
                                                                             reset (``res_tlast`` unknown)
``tests/bench4/run.sh``            every testbench run from unknown values   lanes that take a slot's position
                                                                             unmasked
``scripts/check_floorplan.tcl``    the abstract's outline, pin sides and     an M3 obstruction and a full M9
(stage ``lef``)                    layers, an open keep-out on M1 to M7,     obstruction in the keep-out, and a
                                   only supply pins obstructed there on M8   track pin on the south edge
                                   and M9, and the rest obstructed           (``tests/floorplan/run_lef.sh``)
``scripts/check_sdc.tcl``          each mode's hand-off SDC: no sourced      a sourced helper, a reference pin
                                   file, variable or reference pin, read     and an unknown port, the shift SDC
                                   without a warning, and the mode's         read as a functional one, and the
                                   clocks, case values, port delays and      1.41 GHz SDC read as the 1.5 GHz
                                   bounds, for each grade's functional SDC   one (``tests/sdc/run.sh``)
=================================  ========================================  ====================================

The loop report's 640 ps case was run once by hand, because CI has no
routed layout when it runs the tests of the checks.

Capped flag and ID revision
---------------------------

Release 1.3 added the capped flag (bit 53 of header beat 0) and ``ID``
revision 2, first as a metal-only change of release 1.2's layout. From
release 2.0 both stand in the RTL, the model and the testbench, and the
model writes every case with them. Fourteen cases (``tests/cases/capped_*``)
set the flag each way: the stop temperature, the cap on the sweep before
T\ :sub:`n` reaches the stop, both on the same sweep, T\ :sub:`0` one above
and equal to the stop at a cap of 1, 32 sweeps with T\ :sub:`31` above, equal
to and never near the stop, and temperatures from 2\ :sup:`31` up. The
``review`` run also runs them, each under its own configuration, then capped
and stop-ended events in turn with header beat 0 held under back-pressure,
and core resets in mid-event and while a header is held. It fails if the
cases do not expect both values of the flag. The scoreboard checks that
bits [63:54] of header beat 0 are 0, and the run reads ``ID`` at its start
and end.

Five faults in ``tests/faults/`` must each fail sign-off's testbench check
(``[[fault]]`` in both grades' sign-off configurations): the flag inverted,
the flag also set when the last sweep ends exactly at the stop temperature,
the header register that never takes the flag, header beat 0 without bit
53, and ``ID`` left at revision 1.

The metal-only change itself, with its spare-cell checks, frozen-layer
check and scan shift at the new chain lengths, stands in
``eco/release_1_3/`` and runs at commit ``0d62f24``.

Known limits of the tests
-------------------------

These are the places where a fault could pass the tests as they stand.

- A port register that powers up open, with the logic behind it idle, is
  seen only from the start states that the two random-start runs name. The
  testbench cannot set that state from outside, the four-state runs start
  from unknowns and never reach it, and a new simulator version or renamed
  registers can move a seed to a state that does not reach it.

- One of the 30 mutants drawn over all modules survives every bench in runs
  r20 and r24: the merger granting one cycle earlier after an idle period, which the
  interface leaves free. One more survives the top-level testbench alone. It
  holds on the ``two`` select of digit 1 of R0 in the copy that drives bits
  10 to 19 of M2 in the Tc product. Where that digit is 0 or 1, the wrong select adds up to
  8 x M2[19:10] to M2 x R0, at most 8 / R0 of the product (under 0.025%),
  and the ``stress`` splits stand at least 3% from the critical temperature.
  The case ``tc_bound`` sets the first temperature so that the Tc test of
  its first sweep fails by 27,672 LSB of M2 x R0, less than one LSB of M2.
  The mutant adds 6,103,040 there and splits the prototype, so the event
  ends with two vertices instead of one. Sign-off runs the case as a second
  extra bench on the lane clock gate testbench, which compares the whole
  result packet, and it catches the mutant (runs r20 and r24). Like the clock gate
  mutant below, it still counts as a survivor at a release.
- Two of the 20 control mutants survive in runs r20 and r24, beside three that
  sign-off proves equivalent. The constant unit's table flag set during
  reset only loads the table registers early, and they are loaded again
  before the table step reads them. With the unit's clock stopped while it
  is idle, the flag stays set until the first sweep starts, but nothing that
  feeds the table registers changes in that time. The last-accumulate
  marker firing on every final moment of a sweep leaves the sweep and
  turnaround counts as they are, because the last firing wins and the next
  first Gibbs weight comes at least 12 cycles later. Both are argued, not
  proved. The status handshake restarted before its acknowledge falls, a
  survivor of an earlier draw, let ``EVENTS`` lag by up to 12.5 ``pclk``
  cycles, and the lag check of the ``stress`` run catches it (8.8 cycles on
  the RTL).
- A lane's clock gate held enabled is not seen at the ports, but the lane's
  gated clock then runs while the engine is idle. The lane clock gate
  testbench (``tests/extra/vtx_gate_tb.sv``), which sign-off runs as an
  extra bench, binds an edge counter into every clock gate cell. It requires
  no edge of any lane's gated clock in 1000 idle cycles before and after an
  event, and at least one edge in every lane while the event runs, so it
  catches a gate held enabled as well as one held off. It also requires as
  many watched gates as the ``ID`` register gives lanes, and fails with a
  counter that finds no gate (0 of 6 watched). The bench reaches into the
  clock gate cells by a bind, which the top-level testbench never does.
  Sign-off counts an extra bench only outside a release, so the release bar
  sees this mutant as a survivor of the top-level testbench where a draw
  holds it (17 of 20 control mutants caught in runs r17 to r19). The draw of
  run r20 does not hold it.
- The gates outside the lanes and the lanes' tail gates are watched by no
  test either. Held enabled, each only clocks its registers in more cycles,
  which the ports never show, and sign-off's mutant check proves such a
  change equivalent where it finishes in time. The power check is the only
  measure of whether they close. Enables with a term removed were tried on
  the prototype unit's update pipeline and file read, the constant unit, the
  sequencer's statistics and run groups, a reduction tree and a bank read
  register, and each failed a unit bench or the testbench.
- A holding register of the configuration crossing that followed the
  committed set in every ``pclk`` cycle passes every simulation, because the
  core captures within a few nanoseconds. Only the sign-off crossing check
  covers its structure.
- The grant order between the two links is not visible at the ports, so the
  testbench matches results to events by their identifier and checks order
  only among the events of one link.
- At cooling factors of 0.7 and below, the model does not follow a converging
  floating-point annealer on events of four or more vertices. The block
  specification gives the schedules for which it does.
