Run r14p: bank pin stubs and routing from M2
============================================

Run r13 failed the kit's DRC deck on two rule classes that stock blocks do
not break, while the router's own check found nothing:

.. code-block:: text

   fail rule/M4.W.5: 32 of 'Min. horizontal width of M4 : 44nm' at (208.42, 102.54) ... and 29 more; stock blocks have none
   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (93.64, 38.74); stock blocks have none

Run r14p took r13's global route (``9_groute.odb``) through the new routing
stage, fill and the GDS merge, and gave the GDS to ``signoff run
signoff/vtx.toml --only drc`` with the default draw of windows and with
``--seed 2``.

Cause
-----

All 32 M4.W.5 markers sit on the banks' unused outputs. The design writes
the upper 8 bits of each bank word as zero, so ``rd_out[27:20]`` of every
bank drives a net with no load and no wire. The bank has no layout, so the
GDS carries its LEF pin shapes (36 x 24 nm at the bank's edge), which the
deck counts as metal. A connected pin is widened by the router's M4 wire,
and an unused one stands alone. A search of the whole r13 GDS for M4 under
44 nm wide, with pin shapes counted as metal, found exactly these
96 pins (12 banks of 8) and nothing in the logic. The 40 nm via pads that
the deck's report files show in the logic lie on the edge of a window, where
the window cuts off the wire that the pad joins. Sign-off does not count
them, and the whole layout has no such lone pad, because the technology
LEF's M4 minimum area (0.002 um2) keeps every routed M4 shape at 84 nm or
longer.

The V0.M1.AUX.3 marker sits on pin B of ``u_seq._3575_`` (OR2x2, at 93.58,
38.61 um). Net ``u_seq._1279_`` enters the pin's horizontal M1 finger, which
lies between two M2 tracks, through VIA12s on the tracks 18 nm above and
below the cell's V0, and joins them to the finger with M1 jogs:

.. code-block:: text

   NEW M1 ( 93645 38745 ) ( * 38763 )
   NEW M1 ( 93645 38727 ) ( * 38745 )

The jogs widen the M1 around the cut, so that no edge of the V0 meets the M1
outline. The router's rules do not include the cells' V0. The same search
over the whole GDS found six such cuts (on OR2x2, AO22x1, OAI21x1 and
AOI21x1 pins), all under the router's M1 jogs, and the flow's deck flagged
each of the six on a crop of the layout.

Fix
---

The routing stage now extends each unused bank output by an M4 stub of
48 nm towards the lane, ahead of detailed routing, so that the router
routes round the stubs and checks them. The pin and stub give 84 nm of
metal. A first trial with a 12 nm stub left 78 M4 minimum-area violations
that the router could not clear. Detailed routing now also starts at M2,
the platform's stock lowest layer, so that the router lands its vias on the
cells' pins and draws no M1. A trial that kept M1 and held vias inside the
pins on M1 cleared the six cuts too, but left four vias outside their pins
and 1,028 um of M1 wire.

=============================================  ==========  ==========  ==========
Figure                                         Run r13     Run r14q    Run r14p
=============================================  ==========  ==========  ==========
Lowest routing layer                           M1          M1 (vias    M2
                                                           in pins)
Router violations                              0           0           0
M1 wire                                        1,715 um    1,028 um    0
Lone M4 under 44 nm wide, whole die            96          0           0
V0 with no edge on M1, whole die               6           0           0
Deck, judged markers (default draw)            33          not run     0
Deck, judged markers (``--seed 2``)            not run     not run     0
Deck, stock markers (default draw)             47,106      not run     46,851
Setup, worst at SS (flow's extraction)         +10.4 ps    not timed   +9.6 ps
Hold, worst at FF (flow's extraction)          +6.1 ps     not timed   +5.4 ps
=============================================  ==========  ==========  ==========

The default draw takes the same 74 windows as run r13. Its report:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2232 s
           fail pending/*: nothing fails under the pending row vtx:drc: remove the row
           note: 46851 markers lie in 15 rules that stock blocks break too, and are not judged

Every rule item passed, and the pending row was then removed. The draw of
``--seed 2`` took other windows and passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2195 s
           note: 50446 markers lie in 14 rules that stock blocks break too, and are not judged

With no routing on M1, the stock rules M1.S.6, M1.S.4-5 and V1.S.4 have no marker in
these windows.

What was not run
----------------

The drc and routing checks ran on this layout (``--only routing`` passed
6 of 6 items in 1,248 s, with no router marker, open or short on the stubs).
Slack, electrical, lvs, IR and the other checks wait for the next whole
sign-off run, and the timing
figures above are the flow's own. The whole-die searches cover only the
geometry of the two failing rules, and the deck itself ran on two draws of
74 windows each. The fix went into the flow with the layout of run r16, whose
whole sign-off run judges it on its own routing.
