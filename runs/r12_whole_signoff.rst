Run r12: first whole sign-off run
=================================

The routed layout of run r11 (RTL of commit ``b8a0708``) was given to a whole
``signoff run signoff/vtx.toml -j 4 --record``, in both modes at SS, TT and
FF. It took 89 minutes and ended ``SIGNOFF FAIL`` with 23 checks passed and
five failed:

.. code-block:: text

   FAIL  crossings    5 of 8 items passed
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_cfg_cdc.ask (clk) to u_cfg_cdc.u_sync_apb.stage[0][1] (pclk)
           fail reset/rst_n: rst_n reaches g_lane[0].u_lane.u_clock_gate.u_icg.ENA, which is no flip-flop, ... and 695 more
           fail synchroniser/u_cfg_cdc.config_ack*: u_cfg_cdc.cfg_valid*: matches no crossing that an earlier entry has not taken
   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 32 pins over; worst rebuffer535/A 0.3298 ns (at most 0.32)
           fail slew/shift/SS: 32 pins over; worst rebuffer535/A 0.3298 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   FAIL  slack        34 of 36 items passed
           fail hold/func/SS: -0.006731 ns (at least 0), scan_in[13] to g_lane[5].u_lane.u_recip.g_stage[7].kept[4]$_DFF_P_/SI
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.1736 % (at most 1.5), 36.2 mV at g_bank[9].u_bank.u_ram (215.701, 104.64)
           fail drop/VSS: 4.718 % (at most 1.5), 33 mV at g_bank[4].u_bank.u_ram (215.701, 78.336)
   FAIL  drc          3 of 5 items passed
           fail rule/M4.W.5: 32 of 'Min. horizontal width of M4 : 44nm' ...; stock blocks have none
           fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 ...'; stock blocks have none

Bench, coverage (99.4% of lines, 97.6% of branches), mutants (27 of 30, 16
of 20), gatesim, equivalence, the RTL match, structure, placement, macros,
grid, routing, LVS, parasitics, corners, clocks, SDC, constrained paths,
exceptions, power and the goals passed. Setup slack was +16.2 ps at SS, and
hold +0.9 ps at TT and +1.4 ps at FF.

Diagnosis and fixes
-------------------

- Reset crossing. Synthesis built the test-mode reset bypass
  (``test_mode ? rst_n : logic_n``) as an OA222 with the consensus term
  ``rst_n | logic_n``. With ``test_mode`` held at 0 that term is still
  sensitized, so ``rst_n`` reached every reset load. All resets are
  synchronous, and the synchronizer's last flop is a scan flop, so the bypass
  serves no purpose: the logic reset now always comes from that flop. The
  crossing list named ``cfg_valid``, which no longer crosses, and missed the
  core's request ``ask``.
- Slew. The scan enable tree is held by case analysis, so repair never saw it,
  and an INVx4 drove 31 buffers with a 330 ps edge. The flow's timer showed
  the same 334 ps once the case analysis was lifted, so ``repair_design`` now
  runs with it lifted.
- Port buffer. Hold repair in shift mode, where ``rst_n`` was a timed input,
  put a buffer on one branch of the pin's net and left the bypass mux on the
  pin. With the bypass gone the pin has one load, and every input pin that
  repair leaves unbuffered now gets a buffer at global route.
- Hold from ``scan_in[13]``. Sign-off counts the port budgets from the
  register nearest the mean clock arrival over all three corners. Its choice
  arrived 13 ps earlier at SS than the flow's, which looks at two, and the
  first flop of chain 13 sits behind a lane's clock gate. Hold repair at
  global route now holds every data input to 15 ps more.
- IR drop. The banks draw 5.4 mW each (3.9 mW from their Liberty view at the
  workload's activity, plus the 1.5 mW that the limits add), and each reached
  M6 through two 0.12 um M5 straps and two vias a net. The cells next to the
  banks dropped 11 to 15 mV, and the cells elsewhere 2 to 4 mV. The banks now
  get a grid of their own. The table counts the supply over bank 9 after
  the grid stage, before and after.
- DRC. Both rules come from the kit's deck and are unknown to the router's
  checker. The M4 markers are 24 nm tall edges of M4 shapes 36 to 40 nm wide,
  at the banks' pins and at via landings in the logic. Only 74 of the die's
  368 windows were checked. No fix was tried in this run.

================================  ====================  ======================
Bank supply over one bank         Run r11 layout        Bank grid
================================  ====================  ======================
M5 straps a net                   2 (core, 0.12 um)     13 to 14 (every 1.08 um)
M4-M5 vias a net                  16                    104 to 112
M5-M6 vias a net                  2                     52 to 56
M6-M7 vias a net                  2                     8
================================  ====================  ======================

The four-state runs that were added beside this run found two faults of
their own in the RTL. They are fixed with the faults above and described
in the verification notes. ``runs/signoff.csv`` holds this run's figures as
``--record`` wrote them.
