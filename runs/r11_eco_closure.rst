Kit-update ECO closed on its extraction
=======================================

Run r11 repeats the repair stage of the ECO (``eco_4_repair``) on the build of runs r09 and r10:
the frozen database of r09 and the ECO's first three stages of r10 (replacement, repair on
estimates, incremental routing) stand, since their inputs did not change, and every stage from the
repair on the routed wiring is run again by ``make eco`` on 8 threads (``ECO_THREADS``) pinned to
eight cores. Run r10 had left setup at −0.010 ns on 2 endpoints; each of its rounds had lost slack
between the repair's estimates and the extraction of its routing. The figures below are from the
stage logs and from ``build/eco/sccc_eco_timing.txt``, all extracted with the updated rules
(12% more capacitance on Metal1 to Metal5).

Attempts
--------

Three attempts ran, each from the routed database of r10's stage ``eco_3_route`` (setup −0.382 ns,
TNS −42.37 ns, hold −0.006 ns at fast).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Rounds (moves : setup margin, ns)
     - What happened
     - Outcome
   * - 1, commit a66a3bd, 02:14 UTC
     - all : 0.1 in every round
     - The first round's repair worked on 1,039 endpoints. It reached −0.108 ns on its estimates,
       then fell back to −0.387 ns (TNS −67.3 ns) after 296 buffers, 274 resized cells and 330 pin
       swaps; the global router warned four times that it could not restore the routes of a net
       whose move had been taken back (GRT-0304).
     - Stopped in the first round's routing: the repair made timing worse.
   * - 2, commit 787e0d7, 02:37 UTC
     - all : 0, then all : 0.05
     - The first round equalled r10's to the figure (166 buffers, 106 resized, 189 swaps, −0.055 ns
       on estimates, −0.158 ns once routed). The second round's repair reached −0.004 ns on 93
       endpoints, and after ten GRT-0304 warnings its estimates read −0.380 ns; it ended at
       −0.161 ns with 63 buffers and 63 resized cells. Once routed: −0.027 ns (TNS −0.078 ns). The
       third round did the same (18 warnings, −0.275 ns on its estimates).
     - Stopped in the third round's routing: the estimates of the nets that the router could not
       restore read up to 0.35 ns low, and the repair chased misses that did not exist.
   * - trial on attempt 2's second routed database
     - size : 0.05, on the extraction
     - Resizing only, with every net keeping its wires and its extracted parasitics and no
       estimate used: −0.027 to +0.012 ns with 14 cells upsized, no step taken back.
     - The move set for the last rounds.
   * - 3, commit 2c191e1, 04:14 UTC
     - all : 0, all : 0, size : 0.05, size : 0.05
     - See below.
     - Setup +0.038 ns once routed; the fourth round's extraction was clean.

Attempt 3, round by round
-------------------------

.. list-table::
   :header-rows: 1

   * - Round
     - Extraction at its start (setup worst, TNS; hold fast)
     - Repair
     - Repair's figure
     - Nets routed again
     - Wall time (extraction and repair, routing)
   * - 1, all : 0
     - −0.382, −42.37 ns; −0.006 ns
     - 166 buffers, 106 upsized, 189 pin swaps, 3 hold buffers, 21 SRAM pins buffered, 3 drivers
       upsized
     - −0.055 ns
     - 877
     - 5 min, 49 min
   * - 2, all : 0
     - −0.158, −0.665 ns; +0.040 ns
     - 15 buffers, 11 upsized, 19 pin swaps, 1 hold buffer, 2 SRAM pins buffered
     - +0.004 ns
     - 118
     - 5 min, 15 min
   * - 3, size : 0.05
     - −0.010, −0.021 ns; +0.054 ns
     - 14 cells upsized on 20 endpoints
     - +0.050 ns
     - 39
     - 4 min, 25 min
   * - 4
     - +0.038, 0 ns; +0.054 ns; no slew or capacitance miss with the fill margin
     - none: the stage ends
     - \-
     - \-
     - 5 min

Rounds 1 and 2 gave r10's figures again, as the stage runs at a fixed thread count. The resizing
round lost 12 ps to routing (+0.050 to +0.038 ns), where the rounds with buffers had lost 103 and
14 ps. The routers ended each round with no violation and no antenna violation. The stage, with
fill, GDS and the final report, ended at 06:07 UTC (1 h 54 min).

Sign-off of the round-4 database
--------------------------------

``make eco-signoff SIGNOFF_ARGS=--record`` (commit 2c191e1, 06:08 UTC) ran ``signoff run`` on
``signoff/sccc_eco.toml`` beside the frozen sign-off of run r12. Every check that it reached passed
(lock, design, placement, size, structure, antenna, bench, grid, crossings, equiv, coverage,
parasitics, slack with 42 items, corners, frozen, exceptions, clocks, constrained, sdc, macros,
routing, power) except ``electrical``, 13 of 19 items: 9 drivers with 9 to 12 load pins against
the Liberty fanout limit of 8, in both modes at every corner. At 06:56 UTC the kernel ended the
run's main process for want of memory (17.8 GB resident, with run r12's sign-off of 17.3 GB and two
routing sessions beside it), so DRC, LVS and record were not judged on it. The own checks then
passed on that database: scan shift (8 chains, 8,451 flops), clock tree, no banned cell, and the
frozen layout (123 of 57,674 other cells with another master, 0.21%, none moved).

The nine nets, read in the database: a replacement a22oi takes one net on both B1 and B2, so six
replaced cells give 12 load pins (``place39679``); antenna diodes added by the routers' repair
count as load pins too (``_214453_`` drives 3 cells and 9 diodes). The resizer's electrical repair
in the ECO's second stage mended 471 fanout misses but left such a net.

Fanout stage
------------

``eco/fanout.tcl`` (commit 26ad4f8) gives each driver over the limit one ``sg13g2_buf_2`` for the
load cells with the most setup slack, each diode moving with the load nearest to it, at the centre
of the cells that it drives, with every other cell locked; the changed nets are routed, then a
resizing round (``size : 0.05``) runs on the new extraction. Run on the round-4 database
(06:24 to 07:26 UTC):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - buffering
     - 9 drivers over the limit, 9 buffers, 2 to 7 load pins moved each; 18 nets routed, 0
       violations, 0 antenna violations
   * - extraction of that routing
     - setup −0.667 ns, TNS −350.6 ns on 1,334 endpoints, the worst at the backward array's
       registers: drive 2 was too weak for some of the moved loads
   * - resizing round
     - 7 cells upsized, among them ``eco_fanout_buffer_1`` (net ``_061817_``) to drive 16 and
       ``eco_fanout_buffer_6`` to drive 4; setup back to +0.038 ns; 9 nets routed again
   * - second round
     - no driver over the limit; setup +0.038 ns, hold +0.210 ns slow and +0.054 ns fast, no slew or
       capacitance miss with the fill margin; the stage ends

Final database
--------------

``build/eco/sccc_eco_timing.txt`` after the fanout stage:

::

   clk_core setup slow: worst   0.038 ns, TNS     0.000 ns,     0 of 25588 endpoints failing
   clk_ahb  setup slow: worst   6.447 ns, TNS     0.000 ns,     0 of   285 endpoints failing
   all      hold  slow: worst   0.210 ns;  setup fast: worst 2.800 ns;  hold fast: worst 0.054 ns
   standard cells 92026, 1407933 um2 without fill
   clocks   slow: clk_core insertion 2.251 ns, skew 0.470 ns
   clocks   slow: clk_ahb insertion 0.484 ns, skew 0.016 ns
   clocks   slow: SRAM clock lead 0.136 to 0.357 ns
   clocks   slow: SRAM input hold slack 0.054 ns

The clock figures are nominal delays without the port's driving cell, as the ECO's stages measure
them; the clock-tree check below measures them as sign-off does. The layout is
``runs/routed_r11_eco.png``.

Sign-off of the final database
------------------------------

``make eco-signoff SIGNOFF_ARGS=--record`` (commit 26ad4f8, 07:26 UTC) ran the final stage and then
``signoff run`` on ``signoff/sccc_eco.toml`` alone on the machine (a CI run beside it for half an
hour). It ended at 09:07 UTC in **SIGNOFF PASS sccc_eco: 30 passed; not applicable: rebuilt,
levels, faults, record**: lock, design, size, placement, structure, antenna, bench, grid, equiv,
crossings, coverage, parasitics, electrical (19 of 19), slack (42 of 42), corners, frozen,
exceptions, constrained, clocks, sdc, macros, gatesim, routing, power, mutants, ir, lvs, rtl, drc
(97 minutes) and goals. The record check wrote the run's 18 figures to ``runs/signoff.csv`` (setup
slack 0.0377 ns, hold slack 0.0536 ns, cell area 1,407,930 um², wire length 4,447,740 um, power
113.2 mW) instead of comparing them. ``signoff run --release`` was not run on it.

The own checks of ``make eco-signoff`` then passed on the final database (09:14 UTC, exit 0):

- scan shift: 8 chains, 8,451 scan flops, 1,447 cycles at 40 ns; SCAN SHIFT PASS;
- clock tree, extracted with sign-off's parasitics and the port's driving cell: ``clk_core`` at slow
  1.767 to 2.277 ns (skew 0.510 ns, register spread 0.330 ns), at fast skew 0.235 ns;
  ``clk_ahb`` 0.493 ns and 0.036 ns at slow; SRAM clock lead 0.146 to 0.370 ns at slow; CLOCK TREE
  PASS;
- banned cells: 0 of every banned master; BANNED CELLS PASS;
- frozen layout: outline, 8 macros, 164 pins and the grid as in the frozen database; 126 of the
  57,674 standard-cell instances that are not fill, macros or banned have another master (0.22%),
  none was removed or moved; 46,326 instances added, the fill among them; FROZEN LAYOUT PASS.

``make views-eco`` on the final database passed its abstract check and both SDC checks (07:30 to
07:44 UTC).
