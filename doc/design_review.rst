Design review
=============

The plan was reviewed before any design work, by reading it against the requirements and working
concrete cases through it. A second reading of the plan added cases S1 to S3, and a reading of the
routed results of runs r06 and r08 added L1 to L7, and the ECO's runs r10 and r11 added L8 and L9. Severity is that of
the fault before its fix. The last column names the test or run that covers each finding; the
testbench runs are ``+test=NAME`` of ``tb/sccc_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At a window change the backward array needs all eight words of the next boundary slot while
       the last step writes the finished slot, on one single-port RAM with a two-cycle read: 4 to 8
       stall cycles at 155 changes a frame, 600 to 1,240 cycles against the 784 allowed.
     - high
     - A 64-metric prefetch register, filled while the port is idle, loads the bank in one cycle;
       the finished slot is written during the next window's first step.
     - ``workload`` (exact ``frame_cycles``), and the inner SISO's assertion that no window change
       waits.
   * - R2
     - The branch metrics leave out the data-independent tilt phase −(3π/16)·Σ *k*; at symbol 3 the
       reference must turn by (2θ + 5)·π/16, which no state rotation gives, and a noiseless frame
       does not decode.
     - high
     - Each BMU derotates its samples by the tilt, computed from the symbol number.
     - ``workload`` and ``noisy``: noiseless and noisy frames bit-exact against the model, which
       decodes the transmitted bits.
   * - R3
     - The forward array writes the last words of a window into the alpha RAM from which the LLR
       unit starts reading that window: three clashes at each of 32 changes a pass.
     - medium
     - The backward array and the LLR unit run behind the forward array: four cycles in the RTL, since
       each alpha word is written two cycles after it is read (specification, Inner SISO).
     - ``workload`` (``frame_cycles``), and the inner SISO's assertion that no alpha RAM is read and
       written in one cycle.
   * - R4
     - ``ACS_COUNT`` of 4 takes 107,904 cycles a frame; 16 writes 128 bits of alpha a cycle into a
       64-bit port.
     - medium
     - 8 is the only value; the parameter stays and the first synthesis checks the size.
     - First synthesis cell count in ``runs/``.
   * - R5
     - A synchronizer on HRESETn keeps the slave in reset for the first transfer after the reset,
       which is then lost while OKAY is returned.
     - high
     - The fabric domain takes HRESETn as AHB-Lite defines it, timed as an input, with no
       synchronizer.
     - ``ahb``: a write and a read of CTRL in the first ``clk_ahb`` cycle after the reset.
   * - R6
     - A reset of one domain alone clears one end of an event toggle and creates, loses or doubles
       an event.
     - high
     - The core toggles are cleared only by the AHB reset brought into ``clk_core``; the fabric
       loads its edge reference after its reset; level synchronizers have no reset on the
       receiving stages.
     - ``core_reset``, ``fabric_reset`` and ``both_resets``.
   * - R7
     - The outer SISO starts frame N + 1 from frame N's boundary metrics, so a frame decodes
       differently after another one.
     - medium
     - Outer boundary metrics are all equal in iteration 1 and for window 15.
     - ``aba``: frames A, B, A, each compared with the model decoding it alone.
   * - R8
     - With macros and their registers clocked together about 570 SRAM input pins miss hold by up to
       0.76 ns, and repair would place about 1,000 delay cells, which the kit update bans.
     - high
     - Macro clocks are planned ahead of their registers (0.3 ns after S1, 0.2 ns after L4); repair
       covers the rest with buffers.
     - Routed run: hold at both corners, hold cells at macro pins, clock skew measurement.
   * - R9
     - With one opening, the north channel carries about 336 nets against about 250 tracks.
     - high
     - Two openings per channel row, an 80 um channel and planned macro positions.
     - Global-route overflow and congestion map of the placed run.
   * - R10
     - The outline was sized on unscanned cells; placement would start near 55%.
     - medium
     - Utilization is measured at the start of placement with scan flops in; the outline is fixed
       at RTL freeze.
     - ``scripts/check_floorplan.py`` on the placed database.
   * - R11
     - A coarse Metal5 pitch hits the 18.9 um ``VDDARRAY!`` band of the 64x64 macro in about one
       placement in five.
     - medium
     - A macro grid per SRAM, on its own pin bands found by query.
     - Sign-off macros and grid checks, IR drop per rail.
   * - R12
     - ``sg13g2_slgcp_1`` driving eight scan flops gives 154 to 202 ps of clock slew at typical.
     - medium
     - Each clock gate drives one tree buffer or at most five flops.
     - Sign-off clock slew, and the project's clock-tree slew measurement at every corner.
   * - S1
     - Macro clocks 0.5 ns early leave 0.1 ns of the 0.6 ns skew limit for all other sinks; macros
       at 1.90 to 1.98 ns and flops at 2.40 to 2.55 ns give 0.65 ns and fail.
     - high
     - The advance is planned at 0.3 ns; the remaining hold at the macro pins is data-path delay,
       with room kept in the channels.
     - ``make clock-tree`` on the routed layout of the signing run r09, and the sign-off clock
       checks (skew in ``runs/r09_signing_run.rst``).
   * - S2
     - An asynchronously asserted core reset clears the flops feeding the event toggles at slightly
       different instants, outside static timing; a decoded event can pulse and be captured.
     - high
     - The core's internal reset is asserted and released from a ``clk_core`` flop. Its assertion
       is timed through the clear pins into every unreset register, event toggle, SRAM pin and
       output. Paths into registers that the same reset clears are false, as those are held clear
       at the capturing edge.
     - ``core_reset`` sweeps the reset over the cycles around each event; the sign-off timing,
       whose constraints enable the clear-to-output arcs, and ``make reset-assertion``.
   * - S3
     - "Sampled at a frame start" can mean the sample input's ``smp_first`` or the start of
       decoding; under the second, a complete frame left in a buffer when ``ENABLE`` is cleared is
       sent much later as if it were new.
     - medium
     - ``ENABLE`` is sampled at an accepted ``smp_first``; an accepted complete frame is always
       decoded unless the core is reset.
     - ``enable``: ``ENABLE`` cleared while one frame decodes and another waits; both are sent.
   * - L1
     - ``u_sample_in.ram0_write_data[59]`` drove 319 fF against 300 fF at sign-off (run r06): one
       write-data flop feeds both sample RAMs, north and south, over 1.47 mm, and the second route
       repair round timed its changed nets from placement.
     - medium
     - Every route repair round starts from the extraction of the last round's wiring; a driver
       over its limit gets the next drive strength, an SRAM pin a buffer beside it. The write data
       stays registered once: on the extraction of run r08, the 49 nets that reach both sample RAMs
       (10 from a flop, 39 from a buffer) and the 128 that reach both alpha RAMs were within their
       limits after the repair, so a register per bank would change the frozen RTL for a net that
       the repair closes.
     - Sign-off ``electrical`` on run r09.
   * - L2
     - An SRAM data output, ``u_beta_ram`` ``A_DOUT[29]``, read 64.86 fF against 64 fF at sign-off
       (run r08) and was under the limit in the route repair, whose extraction comes before the metal
       fill.
     - medium
     - The repair's electrical check reads the slow corner's wire capacitance 5% high
       (``SCCC_FILL_CAP_MARGIN``).
     - Sign-off ``electrical`` on run r09.
   * - L3
     - Run r06 was made in stages, with the last repair round started by hand, so no committed
       command was known to rebuild it.
     - medium
     - ``make signoff`` rebuilds the block from a clean checkout at a fixed thread count (8); run r08
       gave the same database from a clean clone and from a clone restarted from its stamps.
     - Run r09 (wall time per stage, peak memory, thread count in its record).
   * - L4
     - The kit update adds 12% wire capacitance on Metal1 to Metal5 and bans the delay cells, while
       setup slack was +0.051 ns and skew 0.579 ns against 0.6 ns (run r06).
     - high
     - SRAM clock lead 0.2 ns instead of 0.3 ns, setup margin 0.3 ns in the repairs after the tree
       and after routing, hold at the SRAM pins repaired with buffers of drive 2 and more; the
       frozen block is timed with the updated RC as a forecast.
     - Forecasts in ``runs/r08_first_clean_signoff.rst`` and ``runs/r09_signing_run.rst``; the ECO,
       run r10.
   * - L5
     - The frozen block holds cells that the kit update bans, which the ECO must replace within 5%
       of the other cells.
     - medium
     - The frozen flow keeps them, since it closes on the installed kit; ``make banned-cells`` counts
       them by master and origin to size the ECO.
     - ``make banned-cells`` (run r07 on r06), ``make check-eco-banned`` on the ECO database.
   * - L6
     - Mutants survived with SRAM enables stuck at 1 (4, 29), the AHB-reset synchronizer into
       ``clk_core`` stuck released (17), ``outer_ram_write_data[19]`` inverted (7) and two inner SISO
       controls (100, 105).
     - medium
     - The four-state reset check holds every SRAM enable to an access and catches 4, 29 and 17; the
       ``fabric_reset`` run resets the fabric alone in mid-fill. 7, 100 and 105 are equivalent for
       every input, with the reason of each in ``tb/README.rst``. The design and the draw are
       unchanged.
     - ``make xcheck`` and ``make check-faults`` (``sram_enable_stuck.sed``), ``fabric_reset``.
   * - L7
     - CI took 25.6 minutes against the 20 that it aims at, with every check in one sequence.
     - low
     - The function checks run beside the flow through placement, and the checks on the placed
       database side by side after it. The flow through placement (about 21 minutes at 8 threads,
       placement 16) is the floor while the frozen flow stays as it is.
     - ``.ci/run`` (time in the README).
   * - L8
     - The ECO's repair rounds on the routed wiring lost 14 to 103 ps to the routing of their
       changes (run r10); with a setup margin to cover that, the repair diverged (run r11): the
       global router failed to restore the routes of nets whose moves were taken back (GRT-0304),
       their estimates read up to 0.35 ns low, and the repair chased misses that did not exist.
     - high
     - Two rounds with every move at no margin, then rounds that only resize, on the extracted
       parasitics with no estimate, at a 0.05 ns margin (``ECO_ROUTE_REPAIRS``).
     - Run r11: −0.010 to +0.050 ns by resizing 14 cells, +0.038 ns once routed.
   * - L9
     - Sign-off of the ECO database found 9 drivers with 9 to 12 load pins against the Liberty limit
       of 8 (run r11): replacements that tie one net to two inputs of an a22oi, and antenna diodes
       that the routers' repair adds to long nets, count as load pins. The resizer's electrical
       repair in the ECO's second stage mended 471 fanout misses but left such a net that reaches 12
       pins through 6 cells.
     - medium
     - A fanout stage after the repair rounds (``eco/fanout.tcl``) gives each driver over the limit
       a buffer for the loads with the most setup slack, each diode moving with the load nearest to
       it, then routes and resizes on the new extraction.
     - Sign-off ``electrical`` on the ECO database.
