Trial placement
===============

The first placement of the full-size design on its designed floorplan, ``make place``.

.. image:: placed_trial.png

**Outline.** ``flow/outline.tcl`` derives the core from the synthesized netlist::

   cells without ABC buffers      974416 um2 (8451 flops)
   tie cells, one a load           23747 um2
   scan flops over plain          122668 um2
   macros                         789675 um2
   placed at start               1910506 um2
   core at 52%                  3674051 um2
   core 2268.00 x 1621.62 um (1.399:1), utilization 51.95%

The utilization measured at the start of placement is 51.72%. The macros are placed by query at the
planned rows and orientations; those anchored west keep the planned x, ``u_o2i_ram`` and
``u_outer_ram`` follow the east edge, so the east openings are wider than planned (about 470 um).

**Timing** after placement and repair at both corners (``build/flow/sccc_placed_timing.txt``)::

   clk_core setup slow: WNS  -0.080 ns, TNS    -0.215 ns,     9 of 25588 endpoints failing
   clk_ahb  setup slow: WNS   0.000 ns, TNS     0.000 ns,     0 of   285 endpoints failing
   all      setup fast: WNS   0.000 ns, TNS     0.000 ns,     0 of 32630 endpoints failing

This is within the 5% of the period aimed at for placement (−0.43 ns). The worst paths are the
forward BMU's parity select into the branch-metric registers (−0.08 ns) and the backward ACS loop
(−0.04 ns). Hold misses at the SRAM inputs (−0.67 ns slow, −0.28 ns fast with ideal clocks) are as
review finding R8 predicts and are left to the clock tree and hold repair.

**Decisions.** A first flow SDC left ``test_mode`` free as well as ``scan_en``; the reset-bypass
paths then drove placement and repair (−0.33 ns, TNS −45 ns). Holding ``test_mode`` at 0 in the flow
gave the figures above. Setup repair strings ``rebuffer`` cells in series; ``flow/place_repair.tcl``
removes the chained ones by name. An early placement without ``global_connect`` after repair left
repair buffers off the supply, which ``scripts/check_floorplan.py`` caught.

**Checks.** ``scripts/check_floorplan.py`` passes 95 checks on the placed database (outline,
utilization, macro rows and orientations, keep-outs, pin edges and layers, signal layers, supplies,
eight scan chains with one clock each and none ending on a synchronizer's first stage); it fails on a
DEF with ``u_alpha_ram1`` flipped. ``signoff run --early`` gives SIGNOFF PARTIAL (lock, sdc,
constrained, exceptions pass). Global routing, the clock tree and IR drop were not run here.
