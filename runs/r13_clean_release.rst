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
and was ended with that working session. It takes about an hour (below), so the whole run takes
about 8 h 30 min, longer than one working session of this machine.

ECO sign-off with ``--release``, resumed
-----------------------------------------

In the next session the checkout and its build folder were still in place. ``make eco`` in them
found every ECO stage up to date (its input checksums unchanged) and ran nothing, and
``make eco-signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release``, the step that the session's end had
stopped, ran from 18:30 to 19:28 UTC (58 min, peak 18.3 GB) on the ECO's final database above. It
gave **SIGNOFF PASS sccc_eco: 31 passed; not applicable: rebuilt, levels, faults**, with
``record`` 20 of 20 items within their bands of ``runs/signoff.csv`` (the ECO's figures of run
r11), and the make target exited 0. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure (updated extraction rules)
     - Value
   * - Setup slack, worst (func, slow)
     - +0.038 ns
   * - Hold slack, worst (fast), and at slow
     - +0.054 ns, +0.210 ns
   * - DRC violations (kit decks; 590 rules)
     - 0
   * - IR drop, worst rail
     - 0.94 mV (0.078%, VDD)
   * - Power (typical, sign-off estimate)
     - 113.2 mW
   * - Cell area
     - 1.408 mm²

The own checks that ``make eco-signoff`` runs after the command passed on the same database:
scan shift through all eight chains (``SCAN SHIFT PASS``, 1,189 or 1,190 flops on each
``clk_core`` chain, 127 on the ``clk_ahb`` chain), clock tree on the sign-off parasitics
(``CLOCK TREE PASS``: ``clk_core`` insertion 2.277 ns and skew 0.510 ns at slow, SRAM clock lead
0.146 to 0.370 ns), no banned cell (``BANNED CELLS PASS``, 0 of 236,634 instances with fill) and
the frozen layout (``FROZEN LAYOUT PASS``: outline, 8 macros and 164 pins unchanged; 126 of the
57,674 other standard cells changed, each by another master, none removed and none moved without
a new master). The check counts a cell with a new master once, under that heading, whether or not
the legalizer also shifted it; a query of the two databases in OpenROAD (run once, not a project
check) found 66 of the 126 at another place or orientation.
The four-state reset check reads the RTL, which the ECO leaves unchanged, and passed in the frozen
part above.

So run r13 ran every step of ``make signoff`` from a clean checkout, in one build folder, and each
step passed; its last step was started again by hand after the session's end had stopped it, so
the top-level make itself did not run to its end in one go.

ECO views
---------

``make views-eco``, with the files of commit 7d3a1d5 and ``ECO_ODB`` set to this run's ECO
database, wrote every view from 19:33 to 19:44 UTC on two threads, and its checks passed: the
abstract read back (2,283.360 x 1,636.740 um, 164 pins, obstructions on Metal1 to Metal5), both
mode SDCs standing alone and equal to their modes' timing at slow (``clk_core`` setup 0.038 ns and
hold 0.210 ns in ``func``), and the comparison of the three timing models (162 arcs; fast at most
0.484 of slow), which the ECO views of run r11 predate.

Forecast on the frozen database
-------------------------------

Beside the resumed sign-off, ``make forecast`` timed this run's frozen database (equal to r09's)
with the installed and the updated extraction rules, on two cores (11 minutes for the ``a22oi``
map, 14 for the timing map). Run from this checkout, it first stopped: the forecast session
sourced the updated layer RC by its relative path after the extraction had changed the working
folder, so ``make forecast`` with the default ``KIT_DIR`` failed whenever banned cells were mapped.
It ran with absolute paths given on the command line. Commit 7d3a1d5 resolves those paths before
the extraction, and ``make forecast FORECAST_MAP=timing`` from a clone of it with an empty build
folder and the default paths then ran to its end with the same figures. Slow corner, nominal
clocks:

.. list-table::
   :header-rows: 1

   * - Slow corner
     - Installed kit
     - Updated RC
     - Updated RC, ``a22oi`` map
     - Updated RC, timing map
   * - Setup worst (ns)
     - +0.183
     - −0.164
     - −0.931
     - −0.382
   * - Setup TNS (ns)
     - 0
     - −2.529
     - −1,089.491
     - −65.659
   * - Failing endpoints
     - 0
     - 62
     - 3,217
     - 620
   * - Hold worst at fast (ns)
     - +0.070
     - +0.082
     - +0.030
     - +0.030
   * - ``clk_core`` insertion, skew (ns)
     - 2.205, 0.525
     - 2.288, 0.540
     - 2.288, 0.539
     - 2.288, 0.539
   * - SRAM clock lead (ns)
     - 0.116 to 0.363
     - 0.117 to 0.377
     - 0.118 to 0.376
     - 0.118 to 0.376

The installed column equals the frozen sign-off's setup and hold figures. Against the forecast of
run r08 (−0.162 ns for the updated RC alone, −0.931 and −0.392 ns for the two maps), the route
repair's last changes in r09 moved the updated-RC figure by 2 ps and the timing map by 10 ps.
