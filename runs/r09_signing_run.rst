Signing run of the frozen block
===============================

Run r09 is one ``make signoff`` from a clean clone of commit 78e36cf with ``build/`` empty, started
at 18:52:57 UTC on 2026-12-24. The flow ran on 8 threads (``NUM_CORES`` in ``flow/config.mk``), pinned
to eight of the machine's 15 cores, and the ``signoff`` command on 8 (``SIGNOFF_JOBS=8``). At that
commit ``make signoff`` was the frozen block's part alone, which is ``make signoff-frozen`` now. The
commits after it change no input of the flow (``git diff 78e36cf -- flow constraints rtl scripts
signoff/sccc.toml design.json`` is empty); of the sign-off's inputs only ``runs/signoff.csv``
changed, to this run's figures. It differs from run r08 by the
fill margin of the route repair's electrical check.

Flow
----

Wall time of each stage, from the time stamps of its database, and the peak memory of its largest
tool process from the flow's logs and the router's own report:

.. list-table::
   :header-rows: 1

   * - Stage (``make`` target)
     - Wall time (min)
     - Peak memory (GB)
   * - synthesis (``synth``)
     - 2.5
     - 0.8
   * - floorplan, scan swap, macros, taps, grid (``floorplan``)
     - 1.7
     - 0.7
   * - placement with scan stitching and repair (``place``)
     - 16.7
     - 1.2
   * - clock tree and its repair (``cts``)
     - 8.6
     - 1.1
   * - global routing with repair and antenna diodes (``global-route``)
     - 24.4
     - 2.2
   * - detailed routing (``detailed-route``)
     - 53.6
     - 5.3
   * - route repair, three rounds (``route``)
     - 78.8 (45, 29 and 3)
     - 7.2 (router, round 1)
   * - fill, final database, GDS, timing report (``final``)
     - 9.8
     - \-
   * - whole flow
     - 196
     -

The route repair:

.. list-table::
   :header-rows: 1

   * - Round
     - On the extraction of the wiring before it
     - Changes
   * - 1
     - setup −0.191 ns (TNS −1.514 ns), hold −0.073 ns; 19 slew and 8 capacitance misses, 22 and
       14 with the fill margin
     - 23 SRAM pins buffered, 16 hold buffers in SRAM input stubs, 2 drivers upsized, resizer
       repair at the 0.3 ns setup margin; 1,154 nets rerouted
   * - 2
     - setup +0.184 ns, hold +0.014 ns; no slew or capacitance miss, 1 capacitance miss with the
       fill margin
     - 1 SRAM pin buffered, hold repaired to the 0.1 ns margin; 258 nets rerouted
   * - 3
     - setup +0.183 ns, hold +0.070 ns, clean with the fill margin
     - none (skipped)

The final report (``build/flow/sccc_final_timing.txt``) gives setup +0.183 ns at slow (0 of 32,631
endpoints failing; ``clk_ahb`` +6.546 ns), hold +0.160 ns at slow and +0.070 ns at fast, 88,216
standard cells and 1.330 mm² without fill.

Sign-off
--------

``signoff run signoff/sccc.toml`` (``build/signoff/sccc``, 8 jobs, about 97 minutes, of which DRC
took 92) gave SIGNOFF FAIL with 29 checks passed and one failed::

   FAIL  record       19 of 20 items passed
     fail excepted_endpoints: 13050, recorded as 13052 (within 0.02)

The ``record`` check compares the run's figures with ``runs/signoff.csv``, which at commit 78e36cf
still held those of run r06; the run itself had no other miss. Slack passed in both modes at every
corner (setup +0.183 ns at slow, hold +0.070 ns at fast), as did electrical (no slew, capacitance or
fanout over, the SRAM output of run r08 included), DRC, LVS, antennas, routing, IR drop (0.076%,
0.92 mV), power (109.2 mW on the workload, an estimate from a simulation without cell delays),
clocks, SDC, equivalence, gate-level simulation, mutants, coverage and the outline goal (die
3,737,267 um²). ``runs/signoff.csv`` now holds the figures of this run. A second sign-off run on the
same database, ``signoff run signoff/sccc.toml --release`` from commit 369b12d, was started to show
the verdict with them. It ran in 53 minutes on 7 jobs and gave SIGNOFF PASS (release),
with all 30 checks that apply passed and ``record`` 20 of 20 (``build/signoff/sccc_release``).

The worst paths, from the sign-off's reports, are in ``runs/r09_worst_paths.txt``. Setup at slow
(+0.183 ns) ends in the inner SISO's backward array (``shuffle_select[115]`` to ``current[534]``,
34 stages with buffers). Hold at fast (+0.070 ns) is the write data of a sample RAM,
``u_sample_in.ram0_write_data[21]`` into ``u_smp_ram0`` ``A_DIN[21]``, through seven ``sg13g2_buf_2``
hold buffers.

**Own checks** on the final database, after the command: SCAN SHIFT PASS (chains 0 to 5 of 1,189
flops, 6 of 1,190, 7 of 127, all 8,451 flops on a chain), RESET X CHECK PASS (no SRAM enabled
without an access, 8 sample fill writes of 8) and CLOCK TREE PASS with the sign-off run's
parasitics:

.. list-table::
   :header-rows: 1

   * - Clock at slow_1p08V_125C
     - Insertion (ns)
     - Skew (ns)
     - Register spread (ns)
   * - ``clk_core``
     - 1.679 to 2.205, mean 2.067
     - 0.525
     - 0.346
   * - ``clk_ahb``
     - 0.450 to 0.484
     - 0.034
     - 0.034

The SRAM clocks lead the mean register arrival by 0.116 (``u_i2o_ram``) to 0.363 ns (``u_o2i_ram``)
at slow, 0.055 to 0.151 ns at fast. The skew has 75 ps left under the 0.6 ns limit, against 21 ps in
run r06. At fast ``clk_core`` arrives at 0.739 to 0.970 ns, skew 0.231 ns.

Banned cells
------------

``make banned-cells`` on this database (the kit update's dont-use list; each instance assigned to
the first stage database that holds its name):

.. list-table::
   :header-rows: 1

   * - Master
     - Synthesis
     - Placement repair
     - Clock tree
     - Total
   * - ``sg13g2_buf_1``
     - 0
     - 8,629
     - 0
     - 8,629
   * - ``sg13g2_inv_1``
     - 6,840
     - 0
     - 55 (dummy clock loads)
     - 6,895
   * - ``sg13g2_a21oi_1``
     - 5,010
     - 0
     - 0
     - 5,010
   * - ``sg13g2_a21oi_2``
     - 752 (21 of them resized from ``_1`` by later repairs)
     - 0
     - 0
     - 752
   * - ``sg13g2_o21ai_1``
     - 9,256
     - 0
     - 0
     - 9,256
   * - delay cells
     - 0
     - 0
     - 0
     - 0
   * - all
     - 21,858
     - 8,629
     - 55
     - 30,542

The global-route and routing repairs added none. The other standard cells, which the ECO may change
by at most 5%, number 57,674 (88,216 less 30,542).

Forecast
--------

The ECO's repair stage (run r10) timed this database with the updated RC after the replacements;
the forecast target itself (``make forecast``) was not run on r09. Run r08, whose database differs
from this one only in the route repair's last changes, gave with the updated RC alone setup
−0.162 ns, hold +0.090 ns at fast, ``clk_core`` skew 0.540 ns and insertion 2.287 ns (see
``runs/r08_first_clean_signoff.rst``).

The routed layout is ``runs/routed_r09.png``.
