Runs
====

Every run that decided something, newest last. Timing is at slow_1p08V_125C on ``clk_core`` with
scan flops, clock gates, 5% OCV and the uncertainties in; hold before the clock tree is with ideal
clocks and is not a figure of merit. Area is standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm²)
   * - :doc:`r01_first_synthesis`
     - eaadcfb
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 0.974
   * - :doc:`r02_trial_placement`
     - 90640c7
     - placement
     - −0.080
     - −0.215
     - not built
     - not routed
     - not routed
     - 1.213
   * - :doc:`r03_first_route`
     - 07bc270
     - GDS, whole sign-off
     - −1.087
     - −11.41
     - −0.160 slow, −0.088 fast
     - 0
     - 0 (router and KLayout)
     - 1.328
   * - :doc:`r04_second_route`
     - 2d6bff5
     - GDS, whole sign-off
     - +0.026
     - 0
     - +0.165 slow, +0.059 fast
     - 0
     - 0 (router and KLayout)
     - 1.323
   * - :doc:`r05_sram_pin_buffers`
     - 2d6bff5 and the pin buffers
     - GDS, flow report only
     - +0.039
     - 0
     - +0.103 slow, −0.002 fast
     - 0
     - 0 (router)
     - 1.323
   * - :doc:`r06_closed_route`
     - dbce13d
     - GDS, whole sign-off
     - +0.051
     - 0
     - +0.164 slow, +0.060 fast
     - 0
     - 0 (router and KLayout)
     - 1.324
   * - :doc:`r07_kit_update`
     - c9f035c
     - kit update views and forecast on r06, no layout run
     - −0.392 forecast (updated RC, timing map)
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`r08_first_clean_signoff`
     - 09f3a5f
     - GDS, sign-off cut short (machine stopped); one capacitance miss
     - +0.188
     - 0
     - +0.206 slow, +0.075 fast
     - 0
     - 0 (router)
     - 1.330
   * - :doc:`r09_signing_run`
     - 78e36cf
     - GDS, whole sign-off from a clean checkout
     - +0.183
     - 0
     - +0.160 slow, +0.070 fast
     - 0
     - 0 (router and KLayout)
     - 1.330
   * - :doc:`r10_eco`
     - 06c7be1 to 32befcd and later
     - ECO to GDS, ECO report and its two checks; sign-off not run
     - −0.010 (updated kit)
     - −0.021
     - +0.212 slow, +0.054 fast
     - \-
     - 0 (router)
     - \-
   * - :doc:`r11_eco_closure`
     - a66a3bd to 26ad4f8
     - ECO repair rounds again, fanout stage, ECO to GDS, ECO sign-off: SIGNOFF PASS
     - +0.038 (updated kit)
     - 0
     - +0.210 slow, +0.054 fast
     - \-
     - 0 (router and KLayout)
     - 1.408
   * - :doc:`r12_clean_rebuild`
     - 150d3f9
     - GDS from a clean checkout, equal to r09; sign-off stopped for memory
     - +0.183
     - 0
     - +0.160 slow, +0.070 fast
     - 0
     - 0 (router)
     - 1.330
   * - :doc:`r13_clean_release`
     - 38b837e
     - GDS from a clean checkout, equal to r09; frozen sign-off with ``--release``: SIGNOFF PASS;
       ECO database equal to r11's; ECO sign-off with ``--release`` (resumed in the next session):
       SIGNOFF PASS; forecast on the frozen database
     - +0.183
     - 0
     - +0.160 slow, +0.070 fast
     - 0
     - 0 (router and KLayout)
     - 1.330
   * - :doc:`r14_three_faults`
     - 3b8f860
     - GDS of the mended RTL and constraints; frozen sign-off with ``--record`` and with
       ``--release``: SIGNOFF PASS; own checks and views pass; kit-update ECO routed (−0.816 ns
       extracted), continued in r15
     - +0.060
     - 0
     - +0.179 slow, +0.077 fast
     - 0
     - 0 (router and KLayout)
     - 1.321
   * - :doc:`r15_eco_of_r14`
     - e89ba83 to b61f334
     - kit-update ECO of r14: repair rounds with chain removal and weak-driver buffers, useful skew
       on 8 registers, fanout stage, ECO to GDS; ECO sign-off with ``--record`` and ``--release``: SIGNOFF PASS; own
       checks and views pass, the reset-assertion check after it reads the platform's Liberty
     - +0.035 (updated kit)
     - 0
     - +0.199 slow, +0.058 fast
     - \-
     - 0 (router)
     - 1.405
