First synthesis
===============

The full-size RTL was synthesized flat with ORFS (Yosys with the SystemVerilog reader, ABC's area
script, ``REMOVE_ABC_BUFFERS``), keeping the SRAM and clock-gate wrappers. The figures confirm
``ACS_COUNT`` = 8 in function (it is the only value that meets the memories and the throughput), but
not the planned size.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured
   * - Cells without ABC buffers
     - about 30,000
     - 68,837
   * - Cell area
     - 0.53 mm² (0.62 mm² with scan)
     - 0.974 mm² (1.097 mm² with scan flops)
   * - Flops
     - about 6,000
     - 8,451
   * - Clock gates
     - \-
     - 7 (``sg13g2_slgcp_1``)

Lines from the synthesis report::

   Chip area for top module '\sccc_decoder': 2672324.862998
     of which used for sequential elements: 414004.348800 (15.49%)

The inner SISO is most of it: each ACS array is about 0.19 mm², half of it in the double-buffered
2 × 64 × 12-bit bank, and each BMU about 0.12 mm² (751 flops, 320 of them the registered branch
metrics). The outer SISO is 0.11 mm², a fifth of it in the boundary registers. Synthesized logic
cells stay within the sign-off ceiling (1.5 × 60,000).

As the plan requires for a cell count that is off, the planned size is corrected and the function is
kept: the outline is derived from the measured area (run r02), and the specification records the
corrected figures. Reducing the BMU (shared a priori adders, Booth multipliers) and the ACS bank
would save area; neither is done, and the outline follows the RTL as frozen.
