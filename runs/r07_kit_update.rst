Kit update: updated views, forecast and banned cells
====================================================

The kit update raises the capacitance per unit length of Metal1 to Metal5 by 12% and bans eight
masters. This run wrote the updated views with ``make kit``, timed the final database of run r06 with
the installed and the updated extraction (``make forecast``), counted its banned cells (``make
banned-cells``) and ran the ECO's two checks on bad inputs (``make check-eco-faults``). The build
folder was ``/var/cache/sccc-kit`` (``KIT_DIR``, ``FORECAST_WORK`` and ``ECO_FAULTS`` set there). The
frozen block was not changed, and the ECO itself was not run.

Updated views
-------------

The OpenRCX rules hold one table for each metal level and context (``OVER``, ``UNDER``,
``OVERUNDER``, ``DIAGUNDER``), with rows of spacing, coupling capacitance, ground capacitance and
resistance per unit length. ``eco/kit_setup.py`` multiplies both capacitance columns of levels 1 to 5
by 1.12, in 1,001 rows. The ``RESOVER`` tables hold two neighbour spacings, a copy of the first and
the resistance, so they have no capacitance and are copied unchanged, like every table of levels 6
and 7 (TopMetal1, TopMetal2). The layer RC script gets 1.12 on the ``set_layer_rc`` capacitance of
Metal1 to Metal5 and on the signal and clock wires, and the vias keep their resistance. The banned
families expand on the kit's Liberty to ``sg13g2_a21oi_1``, ``sg13g2_a21oi_2`` and
``sg13g2_o21ai_1``, so ``dont_use.txt`` lists eight masters.

The two extractions of the r06 database in the forecast (87,617 nets) differ by the factor alone.
The net ``smp_ram0_write_data[59]``, the 1.47 mm net of the pending capacitance miss, has 273.85 fF
of wire with the installed rules and 306.72 fF with the updated ones (1.1200 times), and 1,246.9 Ω
with both. Over the 65,137 nets above 1 fF the ratio lies between 1.11999 and 1.12001, the total goes
from 688.19 pF to 770.77 pF, and every net keeps its resistance.

No signal net of r06 has a wire above Metal5, so the upper layers were checked on a test layout: a
DEF with five 200 um wires, each on its own net with one pin, read with the platform's technology
LEF into OpenROAD and extracted with each rules file by ``define_process_corner -ext_model_index 0
X``, ``extract_parasitics -ext_model_file`` and ``write_spef``, as the sign-off's extraction does. The
DEF and its script stayed in the build folder.

.. list-table::
   :header-rows: 1

   * - Wire, 200 um
     - Installed rules (fF)
     - Updated rules (fF)
     - Ratio
   * - Metal3, alone
     - 15.626
     - 17.501
     - 1.120
   * - Metal5, under the TopMetal1 wire
     - 14.890
     - 16.677
     - 1.120
   * - TopMetal1, over the Metal5 wire
     - 16.643
     - 16.643
     - 1.000
   * - TopMetal1, alone
     - 16.643
     - 16.643
     - 1.000
   * - TopMetal2, alone
     - 12.425
     - 12.425
     - 1.000

Forecast
--------

``make forecast`` took 5 to 6 minutes on four threads: two timing sessions of two threads, one for each
rules file, then ``scripts/clock_tree.tcl`` on each set of parasitics. The sessions read r06's
``6_final.odb`` and ``6_final.sdc`` with the flow's slow and fast Liberty and extract as the flow
does (cut resistances from the technology LEF, capacitance scaled by 1.12 at slow and 0.88 at fast).
The third column replaces every banned cell in memory: ``sg13g2_inv_1`` by ``sg13g2_inv_2``,
``sg13g2_buf_1`` and the delay cells by ``sg13g2_buf_2``, and ``sg13g2_a21oi_1``, ``sg13g2_a21oi_2``
and ``sg13g2_o21ai_1`` by ``sg13g2_a22oi_1`` (for ``a21oi``, B1 and B2 both on B1's net; for
``o21ai``, A1, B1, A2, B1 on A1, A2, B1, B2). Each replacement was compared with the Liberty function
of the cell that it replaces over every input, and the parasitic nodes of the rewired pins were
renamed to their new pins (146,794 nodes of 9,256 instances), so the extracted wiring stays on the
right pins. That column's clock figures come from the mapped netlist written to the build folder.

.. list-table::
   :header-rows: 1

   * - r06 final database
     - Installed RC
     - Updated RC
     - Updated RC, banned cells replaced
   * - Setup WNS at slow (ns)
     - +0.051
     - −0.348
     - −1.027
   * - Setup TNS at slow (ns)
     - 0
     - −26.76
     - −1,195.8
   * - Failing setup endpoints at slow
     - 0
     - 377
     - 3,363
   * - Hold WNS at slow (ns)
     - +0.164
     - +0.202
     - +0.091
   * - Hold WNS at fast (ns)
     - +0.060
     - +0.083
     - +0.025
   * - Hold WNS at the SRAM inputs, slow / fast (ns)
     - +0.164 / +0.060
     - +0.202 / +0.083
     - +0.091 / +0.025
   * - ``clk_core`` insertion (max) / skew at slow (ns)
     - 2.211 / 0.579
     - 2.305 / 0.598
     - 2.305 / 0.597
   * - ``clk_ahb`` insertion (max) / skew at slow (ns)
     - 0.483 / 0.034
     - 0.491 / 0.034
     - 0.491 / 0.034
   * - SRAM clock lead at slow (ns)
     - 0.260 to 0.439
     - 0.264 to 0.452
     - 0.265 to 0.450

The installed column gives back r06's sign-off figures. The updated column matches the first
estimate by the SPEF's capacitance unit (−0.348 ns, hold +0.083 ns at fast), as it must, since all of
r06's signal wiring is on Metal2 to Metal5 and the rules scale every wire alike. The replacements
cost another 0.68 ns. The worst mapped path, from ``derotated_q`` to ``projection`` in the inner
SISO's forward branch-metric unit, runs through 12 ``sg13g2_a22oi_1``, and the first estimate on
r06 with only the inverters and buffers swapped gave −0.320 ns. The worst hold is at an SRAM input in every column and stays positive. The updated
capacitance leaves the ``clk_core`` skew 2 ps under its 0.6 ns limit. The only banned cells on a
clock net are the 55 ``clkload`` inverters of the tree, so the replacements barely move the clock
figures.

Each replacement is one site (0.48 um) wider than the cell it replaces, except ``sg13g2_a21oi_2``
to ``sg13g2_a22oi_1``, which is two sites narrower. Besides the 30,576 banned cells, the 5% limit
lets the ECO replace or move 2,848 of the other 56,976 standard cells.

Banned cells of r06
-------------------

``make banned-cells`` (8 s) assigns each banned instance of ``6_final.odb`` to the first stage
database of the results folder that holds its name.

.. list-table::
   :header-rows: 1

   * - Master
     - Synthesis
     - Placement repair
     - Clock tree
     - Global route
     - Routing
     - Total
   * - ``sg13g2_buf_1``
     - 0
     - 8,662
     - 0
     - 0
     - 0
     - 8,662
   * - ``sg13g2_inv_1``
     - 6,841
     - 0
     - 55
     - 0
     - 0
     - 6,896
   * - ``sg13g2_a21oi_1``
     - 5,012
     - 0
     - 0
     - 0
     - 0
     - 5,012
   * - ``sg13g2_a21oi_2``
     - 750
     - 0
     - 0
     - 0
     - 0
     - 750
   * - ``sg13g2_o21ai_1``
     - 9,256
     - 0
     - 0
     - 0
     - 0
     - 9,256
   * - Total
     - 21,859
     - 8,662
     - 55
     - 0
     - 0
     - 30,576

r06 has no delay cell, because the hold repairs after the tree and after routing exclude them. The placement-repair
buffers are named ``place`` (8,481), ``output`` (69), ``fanout`` (66), ``input`` (43),
``load_slew`` (2) and ``rebuffer`` (1). The clock-tree inverters are its 55 ``clkload`` dummy loads.
Nineteen synthesis cells were resized from ``sg13g2_a21oi_1`` to ``sg13g2_a21oi_2`` later: 1 in
placement, 2 after the tree, 15 at global route and 1 in the routing repair. ``finishing``
(``6_final.odb``) adds fill only.

Checks of the ECO's measured results
------------------------------------

``make check-eco-faults`` (39 s) ran both checks on bad inputs made from the r06 database by the
scripts in ``tests/cases``::

   FAIL  30576 banned cells remain
   BANNED CELLS FAIL
   FAIL  macro u_alpha_ram0/u_macro: RM_IHPSG13_1P_256x64_c2_bm_bist 1007.52 1236.06 R0 became RM_IHPSG13_1P_256x64_c2_bm_bist 1008.52 1236.06 R0
   FAIL  pin ahb_haddr[0]: 1 shapes missing, 1 added, missing Metal2 825.98 1635.74 826.18 1636.74, added Metal2 826.98 1635.74 827.18 1636.74
   FAIL  cells 3419 of 56976 standard cells replaced or moved, 6.00% over 5%

The r06 database against itself passes ``eco/check_frozen.py`` (8 macros, 164 pins, 49,525 VDD and
49,930 VSS grid shapes and vias, 0 of 56,976 cells changed). The forecast's mapped netlist passes
both checks, since its replacements keep the names and places. It is not a legal placement, and
the checks do not judge legality. ``signoff validate signoff/sccc_eco.toml`` accepted the ECO's
sign-off configuration, and ``signoff run signoff/sccc_eco.toml --only lock`` passed. No other
sign-off check was run on it, because the ECO database does not exist yet.

Timing-driven replacement map
-----------------------------

Mapping every ``sg13g2_a21oi`` and ``sg13g2_o21ai`` to ``sg13g2_a22oi_1`` puts B1, the fast input of
both families, on a series pair of the new cell. In the slow Liberty (middle table entry) B1 of
``sg13g2_a21oi_1`` falls in 0.272 ns and B1 of ``sg13g2_a22oi_1`` in 0.397 ns, and the ``o21ai``
map raises B1's rise from 0.325 ns to 0.495 to 0.510 ns. The A inputs keep their delay. A second
map, the split, keeps B1 on a single gate: ``a21oi`` becomes ``sg13g2_and2_1`` into
``sg13g2_nor2_1`` (``sg13g2_nor2_2`` for ``sg13g2_a21oi_2``) and ``o21ai`` becomes
``sg13g2_or2_1`` into ``sg13g2_nand2_1``. The A inputs then pass one more gate, about 0.3 ns.

``FORECAST_MAP=timing`` chooses for each instance from the setup slack of its pins on the updated
extraction, before anything is replaced. The worst slack after each choice is estimated (the
a22oi costs B1 0.13 ns on ``a21oi`` and 0.18 ns on ``o21ai``, the split costs the A inputs
0.3 ns), and split where the a22oi would leave the instance under ``FORECAST_SPLIT_SLACK``
(0.6 ns) and the split does better. The threshold is well above zero because a path pays at every
replaced stage. The output gate of a split keeps the instance name and place, and the ``and2`` or
``or2`` (``NAME_input``) is placed at its right, overlapping its neighbour. The extracted nodes of
the old pins go to the new pins, and the 2,889 nets between the two cells, which have no wires,
are estimated from placement with the updated layer RC. Every map was compared with the Liberty
function of the cell it replaces over every input. In a separate test session the check rejected a
wrong split (``and2`` into ``nand2`` for ``o21ai``).

Both runs used the candidate frozen database of the clean run (``6_final.odb`` and ``.sdc`` of
``/var/cache/sccc-resume``) and the kit of ``/var/cache/sccc-fc/kit``, with one thread for each
session (``make forecast FORECAST_THREADS=1`` with ``FORECAST_MAP=timing`` and then ``1``). They
took 5.2 and 4.5 minutes. The a22oi column repeats the earlier plain forecast of this database
exactly.

.. list-table::
   :header-rows: 1

   * - Candidate frozen database
     - Installed RC
     - Updated RC
     - Updated, a22oi map
     - Updated, timing map
   * - Setup WNS at slow (ns)
     - +0.188
     - −0.162
     - −0.931
     - −0.392
   * - Setup TNS at slow (ns)
     - 0
     - −1.80
     - −1,090.4
     - −65.7
   * - Failing setup endpoints at slow
     - 0
     - 51
     - 3,222
     - 620
   * - Hold WNS at fast (ns)
     - +0.075
     - +0.090
     - +0.031
     - +0.031
   * - ``clk_core`` skew at slow (ns)
     - 0.525
     - 0.540
     - 0.538
     - 0.538

The timing map splits 2,889 instances: 2,680 ``sg13g2_o21ai_1``, 135 ``sg13g2_a21oi_1`` and 74
``sg13g2_a21oi_2``. It adds 2,889 cells, which the ECO must legalize beside their gates, and they
are new cells rather than changes to the 5% of other cells. In a session of the updated extraction alone, a threshold of 1.0 ns split 3,219
instances and gave the same WNS (−0.392 ns, TNS −64.2 ns, 607 endpoints), so 0.6 ns was kept.

The worst path left, from ``shuffle_select`` to ``current`` in the inner SISO's forward array,
runs through a chain of 13 ``o21ai`` replacements whose A inputs are as late as B1, so neither
map helps there. One of them drives 0.06 pF and takes 0.66 ns as ``sg13g2_a22oi_1``, which the
repair can resize. Neither column was legalized, routed or repaired, so these are forecasts on the
frozen wiring. Hold was timed on both maps at both corners, and the worst hold in each is at an SRAM input.
