Second route: channels kept free, repair after routing
======================================================

Run r03 missed setup by 1.087 ns on 31 ``stored_word`` flops of the backward array. Placement had put
them in the channel behind ``u_smp_ram0``, between their fan-in in the band and the ``u_beta_ram``
pins they feed, on the placer's straight-line estimate. Routed, their data came around the macro's
east end over 1.3 mm of wire (``nand2_1`` driving 0.32 pF, 3.0 ns of slew). Global routing saw the
detour (its guides for the net reached x = 821 um) and repaired the path to −0.08 ns on its own
estimates, but the routed wire came out slower still, and nothing repaired after routing.

Changes, all in the flow (commit 2d6bff5):

* Soft placement blockages cover the area behind each inner macro, up to the outer row or the die
  edge (``flow/macro_placement.tcl``). After global placement only repair and port buffers stand
  there (239, 94 and 104 cells in the three areas), all of them buffers.
* A routing repair stage (``flow/route_extract.tcl``, ``flow/route_repair.tcl``) between detailed
  routing and fill: extraction with the kit's cut resistances and capacitance scaled by 1.12 at slow
  and 0.88 at fast, then ``repair_design`` and setup and hold repair, and the nets whose pins changed
  routed again. On the r03 database this extraction gave −1.087 ns, 47 slew and 19 capacitance misses,
  the sign-off run's figures exactly.
* Hold margin 0.1 ns instead of 0.03 ns, and the clock tree built on the Metal4 and Metal5 wire
  estimate (commit 2abb988), routed here for the first time.

The flow ran from synthesis in ``build/flow`` on 8 threads: placement 12 minutes, clock tree 5,
global route 25, detailed route with three antenna rounds 41, routing repair 15 and finishing 6.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold (ns)
   * - placement
     - placement estimate
     - −0.113
     - −0.803
     - ideal clocks
   * - clock tree, after repair
     - placement estimate
     - +0.06
     - 0
     - +0.08
   * - global route, after repair
     - global-route estimate
     - −0.21
     - −0.29
     - ≥ 0
   * - detailed route
     - extracted
     - −0.063
     - −0.211
     - ≥ 0
   * - final, after routing repair
     - extracted
     - +0.025
     - 0
     - +0.165 slow, +0.059 fast

Global route had no overflow (Metal2 51.6%, Metal3 49.1%, Metal4 20.9%, Metal5 14.7%). Detailed
routing went from 16,174 violations to 0; 27 diodes in three antenna rounds. The routing repair
inserted 17 buffers on 29 nets for slew and capacitance, resized 11 cells and added 5 buffers for setup and 18 for
hold, and routed 584 nets again to 0 violations. 87,470 standard cells, 1.323 mm² without fill.

**Sign-off** (``make signoff``; SIGNOFF FAIL with 26 checks passed,
the other fails being pending rows that no longer matched): setup and hold pass in both modes at every
corner, as do LVS, IR drop at the chip's TopMetal2 feed points (0.07% on each rail), rtl, equivalence,
gate-level simulation, DRC and the clock checks. ``make clock-tree`` passed (``clk_core`` skew
0.580 ns, insertion 2.215 ns), as did the scan shift and four-state reset checks. The miss left is electrical, all at SRAM pins::

   OPEN  electrical   11 of 19 items passed
     fail slew/func/slow_1p08V_125C: 9 pins over; worst u_i2o_ram/u_macro/A_ADDR[5] 0.8026 ns (at most 0.5952)
     fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_outer_ram/u_macro/A_DOUT[8] 79.55 fF (at most 64)

The nets into ``u_i2o_ram`` and ``u_beta_ram`` run from buffers in the band around the inner macros
(890 um from a ``buf_2`` to ``A_ADDR[5]``), and a few SRAM outputs drive 285 to 324 um of wire to their
registers. ``repair_design`` in the routing repair had buffered them on its straight-line estimate,
and the rerouted wire broke the pins' limits again. Run r05 puts a buffer beside each such pin.
