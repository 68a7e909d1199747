Kit-update ECO on the frozen block
==================================

Run r10 is ``make eco`` on the final database of run r09, in the build folder of r09, under the
updated kit written by ``make kit`` (``build/kit``), on 8 threads (``ECO_THREADS``) pinned to eight
cores. It started at commit 06c7be1 at 22:09 UTC; its last stage stopped on a resizer error, and
the stage was written again (commit 32befcd) and run from the saved routed database at 23:32.

Replacement (``eco_1_replace``, 37 s)
-------------------------------------

Every banned instance is replaced in place, with its name, origin and orientation, by an allowed
master whose function the script checks on the Liberty for every input (a doubled input where the
new cell is wider). Legalization ran with every other cell locked.

.. list-table::
   :header-rows: 1

   * - Banned master
     - Instances
     - Replaced by
   * - ``sg13g2_inv_1``
     - 6,895
     - ``sg13g2_inv_2``
   * - ``sg13g2_buf_1``
     - 8,629
     - ``sg13g2_buf_2``
   * - ``sg13g2_a21oi_1``
     - 5,010
     - ``sg13g2_a22oi_1``, B1 on both inputs of the second pair
   * - ``sg13g2_a21oi_2``
     - 752
     - ``sg13g2_a22oi_1``, as above
   * - ``sg13g2_o21ai_1``
     - 9,256
     - ``sg13g2_a22oi_1``, !(A1·B1 + A2·B1)
   * - delay cells
     - 0
     - \-

Legalization moved 13,938 of the 30,542 replacements, by at most 55.20 um, and the wires of 54,764
nets on them were removed.

Repair on estimated wiring (``eco_2_repair``, 5 min)
----------------------------------------------------

Routed nets are timed from their extraction with the updated rules, the nets without wires from
placement with the updated layer RC. Slow corner, setup; hold at both corners:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup worst (ns)
     - Setup TNS (ns)
     - Hold worst, slow / fast (ns)
   * - replaced cells
     - −1.043
     - −1,424.8
     - +0.065 / +0.016
   * - hold repair ahead (SRAM inputs at +0.016 ns, under the 0.05 ns margin)
     - −1.043
     - −1,424.8
     - +0.179 / +0.059
   * - 2,749 replacements split (``and2`` or ``or2`` into ``nor2`` or ``nand2``)
     - −0.026
     - −0.026
     - +0.179 / +0.059
   * - electrical, setup and hold repair
     - +0.008
     - 0
     - +0.179 / +0.059

The repair resized 2,750 replacements and 3 other cells, moved none and added 3,506 cells, and
changed the pins of 13,048 nets. Clock figures with the updated RC at slow, without derate and
without the port's driving cell: ``clk_core`` insertion 2.046 ns, skew 0.458 ns; ``clk_ahb`` 0.478
and 0.014 ns; SRAM clock lead 0.098 to 0.325 ns.

Routing (``eco_3_route``, 70 min)
---------------------------------

58,280 nets without wires were routed incrementally. The detailed router went from 29,775
violations after its first pass to 9,809, 9,344, 121 and 0, and one antenna violation was repaired.
On the extraction of the routed database with the updated rules: setup −0.382 ns (TNS −42.37 ns),
hold +0.188 ns slow and −0.006 ns fast, 10 slew and 16 capacitance misses (11 and 21 with the fill
margin).

Repair on the routed wiring (``eco_4_repair``)
----------------------------------------------

The first attempt stopped in ``repair_timing`` with RSZ-0074 (a net built from the stale global
routes of the ECO's routing). The stage now repairs with the changed nets estimated from placement,
removes their wires and routes them with ``eco/route.tcl``.

The repair's first round, on the extraction of the routed ECO database, reached setup −0.055 ns
and hold +0.050 ns at fast on its estimates of the changed nets (166 buffers, 106 cells upsized,
189 pin swaps, 3 hold buffers), buffered 21 SRAM pins over their limits with the fill margin and
upsized 3 drivers; 877 nets were then without wires and were routed again (to no router
violation, after one antenna repair round).

The second round's extraction read setup −0.158 ns (TNS −0.665 ns), hold +0.212 ns slow and
+0.040 ns fast, no slew and 1 capacitance miss (2 with the fill margin). Its repair reached setup
+0.004 ns on its estimates and its changes were routed (the stage ended at 01:06 UTC).

Each round lost setup between its estimate and the extraction of its routing (+0.008 to −0.382 ns
for the ECO's routing, −0.055 to −0.158 ns for the first repair round's, +0.004 to −0.010 ns for the
second's): nets routed around the frozen wiring are longer than their estimates.

Final database (``make eco`` ended at 01:09 UTC)
------------------------------------------------

``build/eco/sccc_eco_timing.txt``, extracted with the updated rules:

::

   clk_core setup slow: worst  -0.010 ns, TNS    -0.021 ns,     2 of 25588 endpoints failing
   clk_ahb  setup slow: worst   6.447 ns
   all      hold  slow: worst   0.212 ns;  hold fast: worst   0.054 ns
   standard cells 92013, 1407666 um2 without fill
   clocks   slow: clk_core insertion 2.249 ns, skew 0.468 ns
   clocks   slow: clk_ahb insertion 0.484 ns, skew 0.016 ns
   clocks   slow: SRAM clock lead 0.136 to 0.357 ns
   clocks   slow: SRAM input hold slack 0.054 ns

The clock figures are nominal delays without the port's driving cell, as the ECO's stages measure
them, not the clock-tree check. ``make check-eco-banned``: BANNED CELLS PASS, no banned master.
``make check-eco-frozen``: FROZEN LAYOUT PASS; outline, 8 macros (master, place, orientation), 164
pins and the grid (VDD 49,525 and VSS 49,930 shapes and vias) as in the frozen database; of the
57,674 standard-cell instances of the frozen database that are not fill, macros or banned, 111 have
another master, none was removed and none moved (a moved cell: same name and master, another
location or orientation). The 46,298 instances that it counts as added include the fill, which the
ECO removes and places again under new names.

Not run: ``signoff run signoff/sccc_eco.toml``, the scan-shift and clock-tree checks on the ECO
database, ``make views-eco``. The 10 ps setup miss is open; the next step is a third repair round
with a setup margin, since every round lost 10 to 390 ps between its estimate and its routing. The
layout is ``runs/routed_r10_eco.png``.
