First clean sign-off run
========================

Run r08 was the first ``make signoff`` from a clean clone with ``build/`` empty, at commit 09f3a5f,
with the flow on 8 threads (``NUM_CORES``) and the ``signoff`` command on 12 (``SIGNOFF_JOBS=12``). A
second clone of the same commit, restarted from its stamps after an interruption, gave the same
database and the same figures, so the flow repeats at a fixed thread count. The machine stopped
during the sign-off, before its verdict and before the own checks; the build folder and the logs
were lost with it. The figures below were read from the flow's logs and the sign-off's printed
lines while it ran. The run decided one change to the route repair.

**Flow.** Synthesis to GDS in one pass, with the outline of ``flow/config.mk``. The route repair's
first round found setup at −0.191 ns on the extracted detailed routing and left +0.188 ns; its
second round repaired hold and buffered one SRAM pin; the third found the extracted wiring clean and
made no change. The final report gave setup +0.188 ns at slow, hold +0.206 ns at slow and +0.075 ns
at fast, no slew or capacitance miss, 88,204 standard cells and 1.330 mm² without fill.

**Sign-off, as far as it ran.** ``equivalence``, ``grid``, ``parasitics``, ``slack`` (42 of 42
items), ``corners`` passed. ``electrical`` failed in both modes at slow on one pin::

   u_beta_ram/u_macro/A_DOUT[29]  64.86 fF (at most 64)

**Cause.** The route repair reads its own extraction of the routed wiring, before the metal fill.
The sign-off extracts the final database with the fill, which adds capacitance to the wires beside
it; the SRAM data output stood under its limit in the repair and 1.3% over it at sign-off. The
earlier miss of run r06 (a write-data net timed from placement) did not recur: every round now
starts from the extraction of the last round's wiring.

**Change.** The extraction writes a third slow-corner file with the wire capacitance a further 5%
high (``SCCC_FILL_CAP_MARGIN``), and the route repair takes its slew and capacitance violators, and
the decision to skip a round, from that file; timing is still repaired on the plain extraction.
Run r09 is the clean run with this change.

**Forecast on r08** (``make forecast``, maps as in run r07: the ``a22oi`` map replaces every 2-1
AND-OR gate by ``sg13g2_a22oi_1`` with a doubled input; the timing map splits it instead into an
``and2`` or ``or2`` and a ``nor2`` or ``nand2`` where the a22oi would leave the instance under
0.6 ns of setup slack):

.. list-table::
   :header-rows: 1

   * - Slow corner
     - Installed kit
     - Updated RC
     - Updated RC, ``a22oi`` map
     - Updated RC, timing map
   * - Setup worst (ns)
     - +0.188
     - −0.162
     - −0.931
     - −0.392
   * - Failing endpoints
     - 0
     - 51
     - 3,222
     - 620
   * - Hold worst at fast (ns)
     - +0.075
     - +0.090
     - +0.031
     - +0.031
   * - ``clk_core`` skew (ns)
     - 0.525
     - 0.540
     - 0.538
     - \-
   * - ``clk_core`` insertion (ns)
     - 2.204
     - 2.287
     - \-
     - \-

SRAM clock lead 0.112 to 0.363 ns with the installed kit; ``clk_ahb`` insertion 0.485 ns, skew 0.035 ns.
The updated RC alone costs 0.35 ns of setup and 15 ps of skew; replacing the banned cells costs more
than the 0.3 ns setup margin of the repairs, so the ECO has to repair setup itself.
