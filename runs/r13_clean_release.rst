Clean release run: both parts from one checkout
===============================================

Run r13 is ``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` from a clean clone of commit
38b837e into an empty build folder, started at 10:16 UTC with its make pinned to thirteen of the
fifteen cores and nothing else running beside it but the frozen views below. The flow, the ECO and
the sign-off runs use the thread counts fixed in the repository (8 each).

Flow to GDS
-----------

Synthesis 10:18, floorplan 10:21, placement 10:39, clock tree 10:49, global route 11:20, detailed
route 12:13, three route repair rounds to 13:24, fill, GDS and the final report at 13:34: 3 h 18 min.

The final database ``6_final.odb`` has SHA-256 ``b2b0a873…f29f5b``, the checksum that the frozen
views of run r09 recorded for the database they were written from, so the clean rebuild equals the
signed-off block bit for bit, as in run r12.

Frozen block's sign-off with ``--release``
-------------------------------------------

``signoff run signoff/sccc.toml --release`` ran from 13:34 to 14:36 UTC beside the ECO's stages
(62 min), and gave **SIGNOFF PASS sccc: 30 passed; not applicable: frozen, rebuilt, levels,
faults**, with ``record`` 20 of 20 items within 2% of ``runs/signoff.csv``. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst (func, slow)
     - +0.183 ns
   * - Hold slack, worst (func, fast)
     - +0.070 ns
   * - Hold slack at slow and typical
     - +0.160 ns, +0.107 ns
   * - DRC violations (kit decks), router violations
     - 0, 0
   * - IR drop
     - 0.92 mV (0.076%)
   * - Power (typical, sign-off estimate)
     - 109.2 mW
   * - Standard cells, cell area
     - 88,216, 1.330 mm²
   * - Mutants caught (all, control logic)
     - 86.7%, 90.0%

The kit's extra rules were not run, as the check notes for a release of over 10,000 cells. The own
checks of ``make signoff-frozen`` then passed on the database: scan shift (``SCAN SHIFT PASS``),
four-state reset (``XCHECK PASS``: 12,075 core and 12,064 fabric checks with no unknown value, no
RAM enable without an access, 8 sample fill writes of 8) and clock tree (``CLOCK TREE PASS``).

Frozen views
------------

``make views-frozen``, with the files of commit d8ce314 and ``FROZEN_ODB`` set to this run's final
database, wrote every view, and its checks passed: the abstract read back (2,283.360 x
1,636.740 um, 164 pins), both mode SDCs standing alone and equal to their modes' timing at slow,
and the new comparison of the three timing models (162 arcs, each slower at slow than at typical
and at typical than at fast; fast at most 0.483 of slow). ``make views-faults`` then saw each of
the three view checks fail on its bad input.

ECO
---

The ECO's stages began beside the frozen sign-off at 13:34 UTC: replacement (``eco_1_replace``)
and repair on estimated wiring (``eco_2_repair``) by 13:40, routing (``eco_3_route``) from 13:40 to
15:00 (80 min). The first repair round on the routed wiring read the figures of run r11 again
(routed and extracted: setup −0.382 ns, TNS −42.372 ns, hold −0.006 ns fast; then 166 buffers, 106
cells upsized, 189 pin swaps and 3 hold buffers, for −0.055 ns), as the stages run at a fixed
thread count.

The later rounds read r11's figures too: round 2 from −0.158 ns to +0.004 ns, round 3 (resizing
only) from −0.010 ns to +0.050 ns, and round 4 found nothing to repair at 16:53. The fanout stage
(16:53 to 17:44: one round of buffers, routing and a resizing round, then a clean round) and the
final stage followed, and the ECO's final database was written at 17:45 UTC (4 h 11 min after the
ECO began). Its SHA-256 is ``0a42f74f…53aee8bd``, the checksum that the ECO views of run r11
recorded for the database they were written from: the clean run gives r11's signed-off ECO
database bit for bit.

The ECO's sign-off with ``--release`` (``make eco-signoff``) began after it, at about 17:50 UTC,
and could not end before this working session did, as it takes about 1 h 40 min. So the whole run
takes about 9 h 20 min, and in this session it did not reach the ECO's sign-off verdict.
