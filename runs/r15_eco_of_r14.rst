Kit-update ECO of the mended block
==================================

Run r15 takes the kit update (12% more wire capacitance on Metal1 to Metal5, eight banned cells)
into the frozen block of run r14 by ``make eco`` on 8 threads, in the same build as r14. The
replacement, the repair on estimated wiring and the incremental routing are r14's stages
(``runs/r14_three_faults.rst``, Kit-update ECO); they did not change. This run begins where r14 stopped, at
the repair rounds on the extracted wiring, whose first round read −0.816 ns (TNS −495.7 ns), against
−0.382 ns (TNS −42.4 ns) in release 1.0.

What held the first round back
------------------------------

Three causes showed, each in the logs or in the worst paths of the extraction.

- The first round, with every move of the resizer, stopped with ``[ERROR RSZ-0074] Failed to build
  tree from global routes for pin 'place38652/X'`` after two ``GRT-0304`` warnings (a net whose
  route the router could not restore). It had reached −0.784 ns in 220 moves. The rounds now
  estimate the nets that they change from placement (``eco/route_repair.tcl``).
- Two ``sg13g2_xnor2_1`` cells, each driving 230 to 360 um of wire to the next buffer with a slew of
  1.1 to 1.3 ns, were on 290 of the 300 worst paths. They sat the same way in the frozen block; the
  12% of extra capacitance took them over. Most cells of this kind have no stronger size, so each
  round now puts an ``sg13g2_buf_8`` at the pin of every driver with a slew over 0.5 ns on a failing
  path (145 in the first round).
- After two rounds, 120 of the resizer's own ``rebuffer`` cells stood in 15 chains of 4 to 17, each
  buffer driving only the next, within 25 um. One chain was 1.9 ns of a −0.299 ns path. Each round
  now removes every such chain but its last buffer, before and after its setup repair.

Rounds on the extracted wiring
------------------------------

.. list-table::
   :header-rows: 1

   * - Round (moves : margin)
     - Extraction at its start (setup, TNS; hold fast)
     - Chains removed, weak drivers buffered
     - Repair's figure
     - Nets routed
   * - 1, all : 0
     - −0.816, −495.7 ns; −0.006 ns
     - 35 and 83 buffers; 145 drivers
     - −0.149 ns (187 buffers, 106 upsized, 241 pin swaps, 2 hold buffers, 14 SRAM pins)
     - 1,151
   * - 2, all : 0
     - −0.198, −6.962 ns; +0.018 ns
     - 0 and 20 buffers; 4 drivers
     - −0.171 ns (47 buffers, 28 upsized, 111 pin swaps)
     - 315
   * - 3, size : 0.05
     - −0.230, −10.93 ns; +0.040 ns
     - \-
     - −0.230 ns (74 upsized)
     - 247
   * - 4, size : 0.05
     - −0.217, −7.183 ns; +0.056 ns
     - \-
     - −0.217 ns (4 upsized)
     - 88

The repair could not reach zero on its own estimates in either round with every move (RSZ-0062),
and the rounds that only resize gained 13 ps. Without the chain removal, the first two rounds had
read −0.331 ns and −0.299 ns at their ends (a trial from the same database, stopped at its third
round).

Useful skew
-----------

On the extraction after round 4, 87 endpoints failed, 86 of them on paths from one register,
``u_inner_siso.u_backward_array.shuffle_select[63]``, a select line of the backward ACS array with
a fanout tree behind it. Its own inputs had 1.9 ns of setup slack or more, and its output 0.26 ns of
hold slack. Sizing cannot shorten those paths further, but the register can launch earlier.

``eco/skew.tcl`` (stage ``eco_4_skew``) clocks each register that starts a failing path, with
0.5 ns of setup slack at its inputs and 0.2 ns of hold slack at its output, from a new buffer of the
leaf buffer's master at the centre of the moved registers, fed from the clock net three buffers
above the leaf buffer. It reads up to 20 paths an endpoint, since the worst path of an endpoint
hides the next register, and repeats while it finds registers. Nothing else is locked out of the
tree, and the tree's other sinks keep their nets.

.. code-block:: text

   [INFO FLW-0981] Routed, extracted: setup WNS -0.213 ns TNS -7.013 ns, hold WNS 0.196 ns slow 0.056 ns fast, 0 slew and 0 capacitance violations
   [INFO FLW-0981] Pass 1, new clock nets estimated: setup WNS -0.092 ns TNS -0.833 ns, hold WNS 0.196 ns slow 0.056 ns fast, 0 slew and 0 capacitance violations
   [INFO FLW-0981] Pass 2, new clock nets estimated: setup WNS 0.041 ns TNS 0.000 ns, hold WNS 0.196 ns slow 0.056 ns fast, 0 slew and 0 capacitance violations
   [INFO FLW-0957] Moved 8 registers to 6 new clock buffers.

All eight are ``shuffle_select`` registers of the backward array. The clock of
``shuffle_select[63]`` arrives 0.34 ns earlier at slow (1.985 against 2.324 ns, placement estimate
of the new net). Trials on the databases of rounds 2 and 3, reading one path an
endpoint in one pass, gained 4 and 5 ps, because the next register behind the moved one then
failed.

The first version of the stage gave each leaf its own buffer, so one tap net took five new buffers
and reached 9 loads, and the fanout stage then put an ``sg13g2_buf_2`` ahead of two of that tap's
tree buffers, which would have delayed half of the backward array's clock tree. That run was
stopped in its routing. The stage now groups the moved registers by tap net, joins a skew net with
room first, and adds a buffer only while the tap stays within the fanout limit of 8. The fanout
stage refuses a clock net over the limit. The same run stopped the fanout stage on a net of eight
replacement ``a22oi`` cells, each with the net on B1 and B2 (16 load pins), which one buffer cannot
split; the stage now fills as many buffers as a net needs.

With both mended, the stage moved the same eight registers to two buffers, on
``clknet_2_1_0`` (seven) and ``clknet_2_2_0`` (one) of the backward array's tree, and the extraction
of its routing read:

.. code-block:: text

   [INFO FLW-0950] Routed, extracted: setup WNS 0.027 ns TNS 0.000 ns, hold WNS 0.196 ns slow 0.056 ns fast, 0 slew and 0 capacitance violations
   [INFO FLW-0951] 12 drivers over the fanout limit of 8.

Fanout stage
------------

The first round gave the 12 drivers over the limit 13 buffers (two for the net of eight ``a22oi``)
and routed 25 nets; its resizing round found the extraction clean at +0.035 ns. The router's
antenna repair then put a diode on one moved net (``net37541``, 9 load pins), which the second
round buffered once more. The third round found no driver over the limit and a clean extraction.
The stage ran from 16:14 to 16:51 UTC, and the fill, GDS and final report ended at 16:56 UTC.

Final database
--------------

``build/eco/sccc_eco_timing.txt``:

::

   clk_core setup slow: worst   0.035 ns, TNS     0.000 ns,     0 of 25396 endpoints failing
   clk_ahb  setup slow: worst   5.417 ns, TNS     0.000 ns,     0 of   288 endpoints failing
   all      hold  slow: worst   0.199 ns, TNS     0.000 ns,     0 of 32240 endpoints failing
   all      hold  fast: worst   0.058 ns, TNS     0.000 ns,     0 of 32240 endpoints failing
   standard cells 91437, 1404973 um2 without fill
   clocks   slow: clk_core insertion 2.306 ns, skew 0.472 ns
   clocks   slow: clk_ahb insertion 0.491 ns, skew 0.018 ns
   clocks   slow: SRAM clock lead 0.155 to 0.348 ns
   clocks   slow: SRAM input hold slack 0.058 ns

The clock figures are nominal delays without the port's driving cell, as the ECO's stages measure
them. The layout is ``runs/routed_r15_eco.png``.

Sign-off and own checks
-----------------------

``make eco-signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` ran from 16:57 to 18:07 UTC, beside a CI run
and ``make views-eco``. ``signoff run signoff/sccc_eco.toml --record`` gave **SIGNOFF PASS sccc_eco:
30 passed; not applicable: rebuilt, levels, faults, record** and wrote its figures to
``runs/signoff.csv`` (setup 0.034973 ns, hold 0.058376 ns, cell area 1.405 mm², wire length
4.42 m, power 111.88 mW). Its ``drc`` took 60 minutes (0 violations).

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - scan shift
     - SCAN SHIFT PASS
   * - clock tree (sign-off's parasitics, port driver)
     - CLOCK TREE PASS: ``clk_core`` 1.819 to 2.325 ns at slow, skew 0.506 ns, register spread
       0.406 ns; ``clk_ahb`` 0.462 to 0.500 ns, skew 0.039 ns; SRAM clock lead 0.166 to 0.361 ns
   * - reset assertion, first run
     - **RESET ASSERTION FAIL**: ``rst_core_n`` setup −0.132 ns at slow in the functional mode, from
       ``u_core_reset_sync.stage2`` through the clear of ``u_outer_siso.window_start`` into
       ``u_outer_siso.beta[9]``; every other figure passes (clear 1.988 ns ahead at slow)
   * - reset assertion, on the platform's Liberty (see below)
     - RESET ASSERTION PASS: ``rst_core_n`` setup +0.110 ns at slow (same path), +3.131 ns at fast;
       ``ahb_hresetn`` +2.532 and +3.405 ns; hold +0.559 ns or more; clear 2.121 ns ahead at slow
   * - banned cells
     - BANNED CELLS PASS, none left
   * - frozen layout
     - FROZEN LAYOUT PASS: 164 pins unchanged; 183 of 56,142 base cells changed (0.33%), 21
       removed, 162 with another master, none moved

The ECO's own timing gives the failing path +0.110 ns, both on the fanout stage's extraction and on
the final database's SPEF (probes in an ECO session: platform Liberty, the flow's constraints,
arcs enabled). The check reads the kit's Liberty and the mode constraints, and gives −0.132 ns on
sign-off's parasitics and again on the final database's SPEF, so the parasitics are not the cause.
The two Liberty files differ in revision (0.1.3 in the platform, 0.1.4 in the kit) but not in any
timing table; they differ in pin capacitance ranges and in notation. In the check the launch clock
arrives 20 ps later and the capture clock 29 ps earlier, and each cell of the path is 1 to 3 ps
slower, which adds up to the 0.24 ns. The check's own setting with the platform's standard-cell
Liberty in place of the kit's gives +0.110 ns on sign-off's parasitics, so the Liberty revision is
the cause. Sign-off reads the platform's copy (its timing script lists
``platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib``), as the flow does, and its
``slack`` check does not time this path (+0.035 ns on the same parasitics). The check
(``scripts/reset_assertion.tcl``) now reads the platform's standard-cell Liberty and the kit's
SRAM Liberty, as the flow does. Run again on both databases with sign-off's parasitics, it passes:
``rst_core_n`` +0.110 ns on the ECO and +0.207 ns on the frozen block (to ``scan_out[3]``), which
read +0.088 ns on the kit's revision in run r14. The bad input of ``make check-faults`` (constraints
without the arcs setting) still fails it. The clock-tree check reads the kit's revision too and was
not changed.

``make views-eco`` passed its abstract check (164 pins), both SDC checks (``clk_core`` setup
+0.035 ns, hold +0.199 ns in the functional mode) and the comparison of the three timing models
(162 arcs, fast at most 0.487 of slow), from 17:29 to 17:40 UTC.

``signoff run signoff/sccc_eco.toml --release -j 12`` ran from 18:21 to 18:48 UTC on the same
build, alone on the machine, and gave **SIGNOFF PASS sccc_eco: 31 passed; not applicable: rebuilt,
levels, faults**; its ``record`` check compared the 20 recorded figures.
