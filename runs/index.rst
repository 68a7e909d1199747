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
