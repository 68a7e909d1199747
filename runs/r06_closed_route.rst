Routing repair in two rounds
============================

Run r06 restarted once more from the detailed route of r04, with the routing repair of commit
dbce13d: SRAM pin buffers found on the extracted wiring, hold of every buffered input pin timed and
padded to the 0.1 ns margin, then a second round of extraction and repair. The first round ran
before the second round was added to ``flow/backend.mk`` and the second was started by hand with the
same commands, so the database is the one that the committed stage gives. It was then moved to
``build/flow``, where ``make signoff`` reads it.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup worst (ns)
     - Hold worst (ns)
     - Slew / capacitance misses
     - Changes
   * - detailed route, extracted
     - −0.063
     - ≥ 0
     - 28 / 6
     - \-
   * - first round
     - −0.015 (3 endpoints)
     - +0.060
     - 0 / 0
     - 17 + 5 + 18 buffers, 11 resized, 21 SRAM pin and 21 stub buffers, 621 nets rerouted
   * - second round
     - +0.051
     - +0.164 slow, +0.060 fast
     - see below
     - 1 + 2 + 39 buffers, 1 resized, 156 nets rerouted

The first round's rerouting cost up to 65 ps of setup on three ``u_backward_array.current`` endpoints,
which the second round recovered. Both rounds rerouted to 0 router violations without antenna
repair rounds. 87,552 standard cells, 1.324 mm² without fill.

**Sign-off** (``build/signoff/sccc``, recorded in ``runs/signoff.csv``):

The verdict was SIGNOFF FAIL with 28 checks passed, among them slack in both modes at every corner
(setup +0.051 ns, hold +0.164 ns slow and +0.060 ns fast), DRC, LVS, antennas, routing, IR drop at
the TopMetal2 feed points (0.074%, 0.88 mV on each rail), power (109.0 mW on the workload), rtl,
equivalence and gate-level simulation. One check failed::

   FAIL  electrical   17 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_sample_in.ram0_write_data[59]$_DFF_P_/Q 319.3 fF (at most 300)

With that miss listed in ``signoff/pending``, ``signoff run --only electrical`` gives OPEN.

The electrical miss is a write-data flop of the sample input on the west edge that feeds the write
buffers of both sample RAMs, north and south, over 1.47 mm of wire, with an antenna diode on it. The
second round, whose changed nets are estimated from placement, did not see it. It stands in
``signoff/pending`` for the next repair.

**Own checks** on the final database with the sign-off run's parasitics:

SCAN SHIFT PASS (chains 0 to 5 of 1,189 flops, 6 of 1,190, 7 of 127), RESET X CHECK PASS and CLOCK
TREE PASS:

.. list-table::
   :header-rows: 1

   * - Clock at slow_1p08V_125C
     - Insertion max (ns)
     - Skew (ns)
     - Register spread (ns)
     - SRAM lead (ns)
   * - ``clk_core``
     - 2.211
     - 0.579
     - 0.305
     - 0.26 to 0.44
   * - ``clk_ahb``
     - 0.483
     - 0.034
     - 0.034
     - \-

The skew is within the 0.6 ns limit with 21 ps to spare; after r03 (0.817 ns) the tree is built on
the Metal4 and Metal5 wire estimate.
