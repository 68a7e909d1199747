First routed run and whole sign-off
===================================

The placed database of r02 was taken through the clock tree, global and detailed routing, antenna
repair, fill and GDS with the stages of ``flow/backend.mk`` as committed in 07bc270, on 8 threads
(CTS 6 min, global route 15 min, detailed route with antennas and fill 31 min, final 5 min). The
clock buffers then shared names with their nets, which kept parasitics off 42 clock nets; they were
renamed in the routed database by a one-off script before the final step, and the tree script has
named them apart since. ``signoff run signoff/sccc.toml`` then ran whole on the result.

.. image:: routed_first.png

**Routing.** Global route had no overflow (Metal2 51.9%, Metal3 49.1%, Metal4 20.8%, Metal5 15.0%
of resources used). Detailed routing went from 16,723 violations to 0 in five iterations; two antenna
rounds added 16 diodes. Signals stay on Metal2 to Metal5. Hold repair used ``sg13g2_buf_2`` and
larger, no delay cells. 87,863 standard cells, 1.328 mm² without fill.

**Clock tree.** Measured by ``scripts/clock_tree.tcl`` at slow_1p08V_125C, nominal delays:

.. list-table::
   :header-rows: 1

   * - Database
     - Insertion max (ns)
     - Skew (ns)
     - Register spread (ns)
   * - after CTS, placement estimate
     - 2.510
     - 0.537
     - 0.356
   * - routed, extracted
     - 2.478
     - 0.791 (0.817 with the sign-off run's SPEF)
     - 0.589

The SRAM clocks led the mean register arrival by 0.32 to 0.35 ns after CTS, but by only 0.08 to
0.38 ns after routing. The tree was balanced on the platform's clock-wire estimate while the clock
nets route on Metal4 and Metal5, so the far registers near ``u_beta_ram`` end up late. The flow now
estimates clock wires on Metal4 and Metal5 while building the tree (commit 2abb988); at global route
that gave SRAM leads of 0.32 to 0.38 ns and about 0.58 ns of skew, not yet confirmed by a route.
Every leaf drives at most eight sinks and each of the eight clock gates drives one tree buffer.
Clock slew is at most 50.9 ps at register clock pins at typical.

**Sign-off** (``build/signoff/whole-r03``, 53 minutes on 8 cores, the KLayout DRC with its extra
rules most of it). Power on the workload is 109.7 mW. The verdict was SIGNOFF FAIL, 24 checks passed::

   PASS  design bench coverage mutants gatesim size equiv placement antenna grid
         macros routing power ir lvs drc parasitics corners clocks sdc constrained
         exceptions goals
   ERROR record       runs/signoff.csv has no row for sccc
   FAIL  structure    unread_input: ahb_htrans[0], ahb_hwdata[31:3] not listed
   FAIL  crossings    9 crossings with no [[crossing]] entry
   FAIL  rtl          sync/ahb_hresetn: the design's JSON says "sync": true
   FAIL  electrical   slew/func/slow_1p08V_125C: 47 pins over; worst
                      u_inner_siso.u_backward_array.stored_word[35]/D 3.839 ns (at most 2.507)
   FAIL  slack        setup/func/slow_1p08V_125C: -1.087 ns, 31 of 17473 endpoints
                      hold/func/slow_1p08V_125C: -0.160 ns at u_smp_ram1/u_macro/A_DIN[2], 38 endpoints
                      hold/func/fast_1p32V_m40C: -0.088 ns at u_outer_ram/u_macro/A_DIN[61], 61 endpoints

Structure and crossings were configuration gaps: the unread AHB inputs and the crossings are now
listed with their reasons, and a rerun of design, structure and crossings on the same database passes.
The rtl item was a wrong statement in design.json, now corrected; the 25-minute rtl check was not run
again. The setup misses all end on ``stored_word`` of the backward array behind one long net
(a ``nand3_1`` driving 0.19 pF with 2.55 ns of slew, and a ``buf_1`` from placement driving 0.18 pF),
which are also the electrical misses; the run's figures were not recorded in runs/signoff.csv, since
the design is not closed; no repair was run after routing. The hold misses sit at SRAM
data and address pins, where the clock lead shrank after routing. Both are the next work, with the
re-estimated tree. The IR check fed the grid over all TopMetal1 pins, not at the chip's TopMetal2
crossings that the specification asks for.

**Own checks on the routed database.** ``make scan-shift`` flushes all eight chains of the final
netlist (chains 0 to 5 of 1,189 flops and chain 6 of 1,190 on ``clk_core``, chain 7 of 127 on
``clk_ahb``; none ends on a synchronizer's first stage): SCAN SHIFT PASS. ``make xcheck`` (Icarus,
four-state, both resets at minimum length) finds no unknown control output: RESET X CHECK PASS.
``make clock-tree`` with the sign-off run's extracted parasitics fails on the ``clk_core`` skew as
above; insertion and every clock slew pass at all corners and in both modes.
