Three faults of release 1.0: the new frozen block
================================================

Release 1.0 had three faults that needed the RTL, the model and the constraints to change, so the
frozen block was laid out again from the changed RTL (run r14, ``make final`` on 8 threads). Its
kit-update ECO follows on its final database.

Full-scale samples
------------------

A clean frame from the model's transmitter at an amplitude above about 72 LSB decoded with about
half its bits wrong, in the model and in the RTL. The matched projection was about 4·A, so the
channel metric g clipped at ±127 from A ≈ 64 on, and every branch within about 60 degrees of the
received phase then had the same metric. The projections are now shifted by 5 with a bias of 31
(``rtl/sccc_bmu.sv``, ``model/sccc_model.py``), which puts g at about A and narrows the projection
tables from 11 to 10 bits. ``model/error_rate.py`` measured the model before and after, on the same
frames (specification, Arithmetic): a clean frame now decodes from 3 LSB to full scale, where the
old scale lost 1,991 to 2,041 bits of 4,096 at 80 to 127 LSB. The frame error rate at the model's
amplitude of 40 is unchanged within the spread of 80 frames, and the loss at 20 LSB is about
0.1 dB.

The testbench's ``noisy`` run now sends two clean frames at 127 and 90 LSB (``strong_a``,
``strong_b``) and holds them to the transmitted words. On the released RTL it failed with 503 and
492 bit errors (``BENCH FAIL 10 errors in run noisy``); with the mend, ``make bench`` passes 16 of
16 items with ``frame_cycles`` 57,432 as before, and ``make mutants`` and ``make coverage`` pass with
the survivors of release 1.0 (4, 7, 17, 29, 100, 105).

Reset assertion
---------------

OpenSTA times no path through a clear pin to Q unless its clear-to-output arcs are enabled, and
nothing in the constraints or the flow enabled them, so the assertion of the core reset was never
timed. The constraints now enable them and collect the registers that each reset clears
(``get_fanout`` from the reset sources, with the arcs still off). Paths from a clear into the data
pins of a register cleared by the same reset, in the same clock, are false: that register is held
clear at the first edge after the assertion. ``make reset-assertion`` checks this premise, the
latest fall at each clear of ``rst_core_n`` against that register's next edge, and the worst path
of each reset at both corners in both modes. Sign-off, which reads the committed SDC, times the
same paths.

Three constraint faults showed on the way, each before the layout was run to its end:

- Ending the false paths at the cleared registers as cells also took their clear pins, so the
  recovery and removal checks were gone (``signoff --early``: 6,619 register inputs timed in no
  mode). They now end at the D, SCD and SCE pins.
- Taking the registers of both clocks removed the bound of ``ahb_hresetn`` into the core's event
  reset synchronizer (``constrained``: no bound on a ``clk_ahb`` to ``clk_core`` crossing). Only the
  registers of the reset's own clock are taken now.
- The scan replacement of the floorplan stage makes new register objects, and ``write_sdc`` then
  wrote the constraints that named the synthesized registers with their objects missing (a
  ``set_max_delay`` with no ``-to``). Constraints that name registers are now read once scan flops
  exist, and ``flow/scan_replace.tcl`` sources the constraints again after the replacement.
  ``flow/timer.tcl`` enables the arcs in every ORFS stage, since the written SDC does not keep the
  setting.

On a trial placement of the released RTL the placement repair ended at −0.145 ns, an assertion path
through the reset's buffer chain (−6.6 ns before the repair). The worst assertion paths end at
unreset registers of the outer SISO and at the SRAM wrappers' read registers.

ENABLE crossing
---------------

``constraints/sccc_common.sdc`` bounded ``clk_ahb`` to ``clk_core`` paths only to 20 ns. The path
from ``CTRL.ENABLE`` into the first stage of ``u_enable_sync`` is now bounded to 4 ns, and from
``ahb_hresetn`` (with its 11 ns input delay) to 15 ns, both at the stage's data pin. The scan data
pin was first bound too, and after clock tree synthesis of the trial (placement parasitics) the
shift-mode path from ``ahb_hresetn`` through an event toggle into it missed by 0.79 ns. The
interface now states either value at the first two ``clk_core`` edges after the write and the new
one from the third.

Scan stitching
--------------

The first placement of the mended RTL ended scan chain 7 on ``u_ahb_regs.u_status_sync.stage1[0]``,
and ``make scan-shift`` failed. The stitcher judged a flop whose D comes from combinational logic a
clean end, and the core reset status reaches that synchronizer through the test-mode mux.
``flow/scan_stitch.tcl`` now refuses a synchronizer's first stage by name, as the check names it,
and the run was started again from placement.

Flow to GDS
-----------

``make final`` ran on 8 threads from commit 3b8f860: synthesis and floorplan at 07:49 UTC, placement
again after the stitching fix from 08:11, clock tree 08:31, global route 08:45, detailed route 09:13,
three route repair rounds to 09:57, fill, GDS and the final report at 10:04 (2 h 15 min without the
wait between the two starts). The route repair read −0.066 ns after detailed routing, +0.058 ns after
its first round, and its third round found nothing to repair:

.. code-block:: text

   [INFO FLW-0961] Routed, extracted: setup WNS -0.066 ns TNS -0.306 ns, hold WNS -0.059 ns, 26 slew and 16 capacitance violations
   [INFO FLW-0961] Routed, extracted: setup WNS 0.058 ns TNS 0.000 ns, hold WNS -0.001 ns, 1 slew and 0 capacitance violations
   [INFO FLW-0961] Routed, extracted: setup WNS 0.060 ns TNS 0.000 ns, hold WNS 0.077 ns, 0 slew and 0 capacitance violations
   [INFO FLW-0967] Round 3: the extracted wiring meets timing and the electrical limits, no repair.

Global routing had no overflow, and the router ended with 0 violations. The final database holds
87,384 standard cells (1.321 mm² without fill), against 88,216 (1.330 mm²) in run r09.

Sign-off and own checks
-----------------------

The figures moved with the new layout, so ``signoff run signoff/sccc.toml --record`` ran first, from
10:08 to 11:00 UTC on 12 jobs (a ``--release`` run with ``--record`` is refused: "CI and releases
compare figures with the record; write it in a run of your own"). It gave **SIGNOFF PASS sccc: 29
passed; not applicable: frozen, rebuilt, levels, faults, record** and wrote 18 figures to
``runs/signoff.csv``. The ``exceptions`` check notes the core reset's false path as one inside a clock
that needs the project's proof; the proof is the argument in the constraints and the specification
(Resets), and its premise is checked by ``make reset-assertion`` below.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run r14
     - Run r09 (release 1.0)
   * - Setup slack, worst (func, slow)
     - +0.060 ns
     - +0.183 ns
   * - Hold slack at fast and slow
     - +0.077 ns, +0.179 ns
     - +0.070 ns, +0.160 ns
   * - DRC violations (kit decks), router violations
     - 0, 0
     - 0, 0
   * - IR drop, worst rail
     - 0.97 mV (0.081%)
     - 0.92 mV (0.076%)
   * - Power (typical, sign-off estimate)
     - 107.7 mW
     - 109.2 mW
   * - Cell area, logic cells
     - 1.321 mm², 67,051
     - 1.330 mm², 68,250
   * - Mutants caught (all, control logic)
     - 86.7%, 90.0%
     - 86.7%, 90.0%

The release run followed in the next session, ``signoff run signoff/sccc.toml --release -j 6``
from 12:26 to 13:00 UTC beside the ECO's repair rounds, on the same build. The ``record`` check
compared the 20 recorded figures and passed, and the verdict was **SIGNOFF PASS sccc: 30 passed;
not applicable: frozen, rebuilt, levels, faults**. Its figures equal those of the ``--record`` run
(setup +0.059996 ns, hold +0.076635 ns, 107.65 mW).

The own checks on the final database: ``make scan-shift`` passes (eight chains, 1,180 flops on each
``clk_core`` chain and 127 on ``clk_ahb``, chain 7 now ending on
``u_ahb_regs.u_event_sync.data_out[0]``), ``make xcheck`` passes on the RTL (12,075 core and 12,064
fabric checks with no unknown value), and ``make clock-tree`` on the sign-off parasitics passes:
``clk_core`` insertion 1.693 to 2.247 ns (mean 2.092 ns) and skew 0.555 ns at slow, ``clk_ahb``
0.454 to 0.489 ns and 0.035 ns, SRAM clock lead 0.140 to 0.373 ns. ``make views-frozen`` wrote every
view in 7.5 minutes, and its checks pass: the abstract read back (164 pins), both mode SDCs standing
alone with the arcs setting at their end and equal to their modes' timing (``clk_core`` setup 0.060
ns and hold 0.179 ns in func), and the three timing models (162 arcs, fast at most 0.485 of slow).

``make reset-assertion`` on the same parasitics passes. Worst path through a clear of each reset:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - ``rst_core_n`` setup
     - ``rst_core_n`` hold
     - ``ahb_hresetn`` setup
     - ``ahb_hresetn`` hold
   * - slow, func
     - +0.088 ns
     - +1.389 ns
     - +2.509 ns
     - +1.613 ns
   * - slow, shift
     - +24.675 ns
     - no path
     - +2.509 ns
     - +2.411 ns
   * - fast, func
     - +3.084 ns
     - +0.558 ns
     - +3.393 ns
     - +0.588 ns
   * - fast, shift
     - +27.962 ns
     - no path
     - +3.393 ns
     - +0.902 ns

The worst ``rst_core_n`` path at slow runs from ``u_core_reset_sync.stage2`` through the reset tree
and a cleared register of the outer SISO into ``u_outer_siso.llr_branch[2][11]``, which has no
reset. In shift the core reset comes from its pin, whose hold is not checked, so no hold path
exists. Every clear of ``rst_core_n`` falls at least 1.360 ns before the next edge of its register
at slow (5.733 ns at fast), which is the premise of the false paths. ``make check-faults`` saw the
check fail on constraints without the arcs setting ("the clear and preset arcs are not timed").
The worst path into the ``ENABLE`` synchronizer's data pin is the one from ``ahb_hresetn``, +2.525 ns
at slow under its 15 ns bound (sign-off ``slack``).

These figures were read with the kit's standard-cell Liberty (revision 0.1.4). The flow and sign-off
read the platform's copy (0.1.3), and the check does too since run r15. On the same database and
parasitics it then gives ``rst_core_n`` +0.207 ns at slow in func (to ``scan_out[3]``) and +3.114 ns
at fast, ``ahb_hresetn`` +2.527 and +3.403 ns, hold +0.585 ns or more, and the latest clear 1.508 ns
ahead at slow.

Kit-update ECO
--------------

``make eco`` on the final database began beside the sign-off at 10:52 UTC. The kit set-up and the
replacement of the banned cells ran, and the repair on estimated wiring stopped after the split of
the replacements whose doubled input is critical:

.. code-block:: text

   [INFO FLW-0981] Replaced cells: setup WNS -1.230 ns TNS -1911.386 ns, hold WNS 0.150 ns slow 0.040 ns fast, 0 slew and 1 capacitance violations
   [INFO FLW-0989] Split 2906 replacements whose doubled input is critical.
   [INFO FLW-0981] Split replacements: setup WNS -0.307 ns TNS -12.065 ns, hold WNS 0.150 ns slow 0.040 ns fast, 0 slew and 1 capacitance violations
   [ERROR EST-0104] inconsistent parasitics state

The same stage split 2,749 replacements in run r10 and ran on. A copy of the stage script (run
once, not kept) tried three ways on after the split: setting the parasitics source to placement
again still failed, and loading the parasitics again as at the start of the stage (placement
estimates, the routed nets' SPEF, then the nets without wires) let ``repair_design`` run. The stage
now does the latter (``eco/repair.tcl``), and ``make eco`` was started again at 11:08 UTC. The
repair stage then ran to its end in 7 minutes:

.. code-block:: text

   [INFO FLW-0981] Setup repair: setup WNS 0.004 ns TNS 0.000 ns, hold WNS 0.150 ns slow 0.040 ns fast, 0 slew and 0 capacitance violations
   [INFO FLW-0986] Repair resized 2907 replacements and 13 other cells.
   [INFO FLW-0986] Repair moved 0 replacements and 0 other cells.
   [INFO FLW-0986] Repair removed 0 replacements and 1 other cells.
   [INFO FLW-0988] Repair added 3699 cells.
   [INFO FLW-0981] Repaired and legalized: setup WNS 0.004 ns TNS 0.000 ns, hold WNS 0.150 ns slow 0.060 ns fast, 0 slew and 0 capacitance violations

These figures are on estimated wiring for the replacements. The routing stage that follows ran
from 11:15 to 11:55 UTC, and the first repair round read its extraction as:

.. code-block:: text

   [INFO FLW-0970] With the fill margin: 1 slew and 13 capacitance violations.
   [INFO FLW-0981] Routed, extracted: setup WNS -0.816 ns TNS -495.656 ns, hold WNS 0.156 ns slow -0.006 ns fast, 0 slew and 4 capacitance violations

That is well below release 1.0's first round (−0.382 ns, TNS −42.372 ns in runs r11 and r13), from
a frozen block with less setup margin (+0.060 ns against +0.183 ns) and the same estimated repair
result. The first repair round was running at the end of the session, which stops it. The rest of
the ECO, with its sign-off and views, is run r15 (``runs/r15_eco_of_r14.rst``).
