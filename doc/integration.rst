Sikara-SCCC decoder integration notes
=====================================

The decoder is delivered as one hard block, ``sccc_decoder``, with its GDS, the routed netlist and the
constraints of its two modes. The chip places it unrotated. These notes give what the chip must
provide around it: supply straps, clocks, resets, pin access and the scan tester's view. Ports and
registers are described in the interface document, and the design itself in the specification.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,283.36 by 1,636.74 um
   * - Core
     - 2,268.00 by 1,621.62 um, offset 7.68 by 7.56 um from the die's south-west corner
   * - Signal layers
     - Metal1 to Metal5 inside the block
   * - Supply layers
     - Metal5 and TopMetal1; the TopMetal1 straps are the block's supply pins
   * - Free for the chip
     - TopMetal2 over the whole block

Signal pins sit on the die edge by interface: the sample input, ``clk_core`` and ``rst_core_n`` on
the west edge (Metal3), the decoded output on the east edge (Metal3), the AHB-Lite slave and
``clk_ahb`` on the north edge between ``u_beta_ram`` and ``u_i2o_ram`` (Metal2), and the scan ports on
the south edge between ``u_smp_ram1`` and ``u_outer_ram`` (Metal2). The exact positions are in the
GDS and in the routed database.

Power
-----

The block has one supply, ``VDD`` at 1.2 V, and ``VSS``. Its TopMetal1 straps run north-south, 2.2 um
wide, one ``VDD`` and one ``VSS`` strap every 50.4 um, over the full height of the core. The SRAMs'
``VDD!`` and ``VDDARRAY!`` pins are tied to ``VDD`` inside the block.

The chip must feed the block from TopMetal2 straps that run east-west across it. The block's IR drop
was analysed with these straps, and the chip's grid must be at least as dense:

.. list-table::
   :header-rows: 1

   * - Chip strap
     - Width
     - Centre lines (die y)
     - Feed points
   * - ``VDD``, TopMetal2
     - 10 um
     - 60 um, then every 200 um
     - a TopVia2 array at each crossing with a ``VDD`` TopMetal1 strap
   * - ``VSS``, TopMetal2
     - 10 um
     - 160 um, then every 200 um
     - a TopVia2 array at each crossing with a ``VSS`` TopMetal1 strap

``scripts/feed_points.py`` turns these straps into the feed points of the sign-off IR analysis
(``signoff/sccc.power.toml``). The block's own drop stays within the specification's 3% per rail at
those points; the chip's drop from its pads to the TopMetal2 straps comes on top and is the chip's.

Clocks and resets
-----------------

``clk_core`` (8.62 ns) and ``clk_ahb`` (20 ns) are asynchronous and each enters at its own pin. The
port budgets of the interface document are counted from the mean arrival of the block's own register
clocks, so the chip's clock must reach the pin with the latency that the budgets assume, and the
chip's timing uses the block's insertion delays below. ``clk_core`` must run while ``rst_core_n`` is
low, since the core reset is taken through a clocked synchronizer.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at slow (ns)
     - Insertion at fast (ns)
     - Skew at slow (ns)
   * - ``clk_core``
     - 1.633 to 2.211, mean register 2.097
     - 0.716 to 0.985
     - 0.579
   * - ``clk_ahb``
     - 0.449 to 0.483
     - 0.190 to 0.215
     - 0.034

These are from the routed block with extracted parasitics (run r06). The SRAM clocks lead the mean
register arrival by 0.26 to 0.44 ns at slow, as the specification plans.

Test
----

Scan shift runs both clocks at 40 ns with ``scan_en`` and ``test_mode`` at 1, and the chain lengths of
the routed block are those below. ``scan_en`` and ``test_mode`` must be held at 0 in functional
operation.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 5
     - ``clk_core``
     - 1,189
   * - 6
     - ``clk_core``
     - 1,190
   * - 7
     - ``clk_ahb``
     - 127
