Sikara-SCCC decoder integration notes
=====================================

The decoder is delivered as one hard block, ``sccc_decoder``, with the hand-off views listed below:
GDS, abstract, timing models, routed netlist, parasitics, the constraints of its two modes and the pin
order. The chip places it unrotated. These notes give what the chip must provide around it: supply
straps, clocks, resets, pin access and the scan tester's view. Ports and registers are described in
the interface document, and the design itself in the specification.

The figures in these notes are those of the frozen block of run r14, which was laid out again from
the mended RTL and constraints. The ECO's figures are given under Frozen block and ECO. The outline,
pin order and supply straps are the same as in release 1.0.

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
the south edge between ``u_smp_ram1`` and ``u_outer_ram`` (Metal2). The side, layer, position and size
of every pin are in the pin-order file of the hand-off views (see Pin order).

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
     - 1.693 to 2.247, mean register 2.092
     - 0.746 to 0.989
     - 0.555
   * - ``clk_ahb``
     - 0.454 to 0.489
     - 0.192 to 0.220
     - 0.035

These are from the routed block with extracted parasitics (run r14, ``make clock-tree``). The SRAM
clocks lead the mean register arrival by 0.140 to 0.373 ns at slow, against the 0.2 ns that the flow
plans.

Test
----

Scan shift runs both clocks at 40 ns with ``scan_en`` and ``test_mode`` at 1, and the chain lengths of
the routed block of run r14 are those below. ``scan_en`` and ``test_mode`` must be held at 0 in
functional operation.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 6
     - ``clk_core``
     - 1,180
   * - 7
     - ``clk_ahb``
     - 127

Hand-off views
--------------

``make views`` writes one set of views for the frozen block and one for its ECO, in
``build/views/frozen`` and ``build/views/eco``; ``make views-frozen`` and ``make views-eco`` write one
set each. The databases are ``FROZEN_ODB`` and ``ECO_ODB``, each with the SDC and GDS that its flow
wrote beside it. A view is made again only when the content of one of its inputs changes, and none
of them is committed. On run r14 the frozen set took about 7.5 minutes (``make views-frozen``, from
10:08 to 10:16 UTC by the times of the files it wrote).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - How it is made
   * - ``sccc_decoder.gds``
     - Layout with the standard cells and SRAMs
     - Copy of the flow's final GDS
   * - ``sccc_decoder.lef``
     - Abstract: size, signal pins, ``VDD`` and ``VSS`` pins on the TopMetal1 straps (``USE POWER``
       and ``USE GROUND``), obstructions over the whole block on Metal1 to Metal5
     - ``write_abstract_lef -bloat_occupied_layers``, with every TopMetal1 strap of the supply
       wiring added to its net's pin and the obstructions above Metal5 dropped
   * - ``sccc_decoder_slow.lib``, ``sccc_decoder_typ.lib``, ``sccc_decoder_fast.lib``
     - Timing model at each corner
     - ``write_timing_model``, one corner a session (see Timing models)
   * - ``sccc_decoder.v``
     - Routed netlist without fill cells
     - ``write_verilog`` without the physical-only cells
   * - ``sccc_decoder_slow.spef``, ``sccc_decoder_typ.spef``, ``sccc_decoder_fast.spef``
     - Parasitics of the routed wiring
     - OpenRCX, one extraction scaled to each corner (see Parasitics)
   * - ``sccc_func.sdc``, ``sccc_shift.sdc``
     - Constraints of each mode in one file that sources no other
     - ``write_sdc`` after the mode's file from ``constraints/`` is sourced on the routed database
       (see Constraints)
   * - ``sccc_decoder_pins.csv``
     - Side, layer, position and size of every pin
     - From the routed database (see Pin order)
   * - ``summary.txt``
     - The source database and its checksum, every file above with its size, and the verdicts of
       the checks below
     - ``make``

Each set is checked as it is written. The abstract is read back in a fresh OpenROAD session with the
technology LEF alone, and its size, pins, pin directions and uses, every pin shape and the layers of
its obstructions are compared with the database. Each mode's SDC is read back and timed as described
under Constraints. The three timing models are compared arc by arc: every clock-to-output arc and
every clock-tree path must be slower at slow than at typical and at typical than at fast, which a
model written with several corners loaded would not be (``scripts/views/liberty_corners.py``; setup
and hold arcs are not compared). ``make views-faults`` runs the abstract comparison and the SDC
check on bad inputs from ``tests/cases`` (an abstract without ``out_last``, and an SDC that sources
the ``signoff`` helper), and the model comparison with the slow model given as the fast one, and
passes only if all three fail, the SDC check on its ``source`` line.

The abstract obstructs Metal1 to Metal5 only. TopMetal1 holds nothing but the supply straps, which
are pins, so a chip router that may use TopMetal1 must be kept off the block by the chip's own
settings, because the specification gives that layer to the block's grid.

Pin order
---------

The flow places the signal pins by interface, from the pin groups of its settings (``PIN_GROUPS`` in
``flow/config.mk``, placed by ``flow/pin_placement.tcl``). Each group is centred on its span of the
die edge, in the order of its port patterns with bus bits from 0 up. West and east pins run from
south to north, north and south pins from west to east. ``sccc_decoder_pins.csv`` is written from the
routed database, so it gives what the GDS holds. Its columns are the pin, direction, use, side, order
along the side (from its west or south end), layer, centre from the die's lower left corner
(``x_um``, ``y_um``) and size. The supply straps touch no edge and are listed with the side ``area``.
Run r14 has these, as had runs r06 and r09:

.. list-table::
   :header-rows: 1

   * - Side
     - Layer
     - Pins
     - Span (um)
     - Pitch (um)
     - Shape (um)
   * - West
     - Metal3
     - 20, ``clk_core`` first
     - y 710.64 to 798.42
     - 4.62
     - 1.0 deep, 0.2 wide
   * - North
     - Metal2
     - 89, ``clk_ahb`` first
     - x 823.68 to 1,034.88
     - 2.40
     - 1.0 deep, 0.2 wide
   * - East
     - Metal3
     - 35, ``out_valid`` first
     - y 676.20 to 833.28
     - 4.62
     - 1.0 deep, 0.2 wide
   * - South
     - Metal2
     - 18, ``scan_en`` first
     - x 1,100.16 to 1,181.76
     - 4.80
     - 1.0 deep, 0.2 wide
   * - Area
     - TopMetal1
     - 45 ``VDD`` and 45 ``VSS`` straps, alternating
     - x 20.28 to 2,263.08
     - 25.20
     - 2.2 wide, 1,622 long

Timing models
-------------

Each Liberty view is written by OpenROAD's ``write_timing_model`` in a session of its own, with only
that corner's standard-cell and SRAM Liberty loaded. With several corners loaded, every model would
get the slow corner's clock-to-output. The session reads the routed database, the corner's SPEF and
the database's own SDC, which holds the implementation constraints (the functional mode with
``scan_en`` timed as a core input). That SDC ends by enabling the timer's clear-to-output arcs, so
the models contain the assertion of both resets. The clocks are propagated and get no source
latency. The driving cell that the constraints put on every input is left off ``clk_core`` and
``clk_ahb``, because the model would otherwise count it into every arc. The models carry no OCV
derate. The ECO's views use their own extraction and the updated layer RC of the kit update.

.. list-table::
   :header-rows: 1

   * - View
     - Standard cells
     - SRAMs
   * - ``slow``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - ``typ``
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - ``fast``
     - 1.32 V, -40 C
     - 1.32 V, -55 C, their only fast view

A model has setup and hold arcs on the inputs that reach a register, clock-to-output arcs on the
outputs, and the minimum and maximum clock-tree path of each clock. ``test_mode``, held at 0 in these
constraints, has no arcs, and neither do ``ahb_htrans[0]`` and ``ahb_hwdata[31:3]``, which no logic
reads. The two resets differ:

- ``rst_core_n`` has a setup arc to ``clk_core`` and no other, since the constraints drop its hold
  check and the pin reaches only the first stage of its synchronizer. The assertion leaves the
  synchronizer as a ``clk_core`` path, so it shows in the falling clock-to-output arcs of the
  outputs that the core reset clears (see Port timing).
- ``ahb_hresetn`` has setup and hold arcs to both clocks. It also has combinational arcs to the 35
  AHB-Lite outputs, because its assertion reaches them through the clear pins of the slave's
  registers without a clock.

The frozen views of run r14 give these clock-tree paths (rising edge):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
     - Pin capacitance at slow
   * - ``clk_core``
     - 1.38 to 1.88
     - 0.92 to 1.24
     - 0.67 to 0.89
     - 0.237 pF
   * - ``clk_ahb``
     - 0.38 to 0.40
     - 0.25 to 0.26
     - 0.17 to 0.19
     - 0.035 pF

These paths start at the pin with an ideal edge. The insertion delays under Clocks and resets are
measured without derate too, but with the constraints' ``sg13g2_buf_4`` driving the pin, and on
``clk_core`` that driver added about 0.36 ns at slow on run r06, whose database and SPEF gave 1.65
to 2.19 ns with it against 1.30 to 1.83 ns without. In the chip, its own clock driver takes that place.

Port timing
-----------

The port budgets of the interface document count from the mean register clock, so the models' arcs,
which count from the clock pin, contain the block's insertion delay. The frozen views of run r14 give
the worst arcs of each interface below. A setup or hold figure is the largest of the rising and
falling constraints over the ports of its row. An output's figure is its delay at the 10 fF load of
the constraints, interpolated linearly between the first two load points of its table (1 fF and the
next, which lies between 23.4 and 187.2 fF), as a timer does.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Slow (ns)
     - Fast (ns)
   * - ``smp_*`` (setup, hold)
     - ``clk_core``
     - -0.89, 1.09
     - -0.47, 0.55
   * - ``out_ready`` (setup, hold)
     - ``clk_core``
     - 1.38, 0.78
     - 0.36, 0.46
   * - AHB-Lite inputs other than ``ahb_hresetn`` (setup, hold)
     - ``clk_ahb``
     - 1.22, -0.09
     - 0.46, -0.02
   * - ``ahb_hresetn`` (setup, hold)
     - ``clk_ahb``
     - 3.12, -0.07
     - 1.19, 0.00
   * - ``ahb_hresetn`` (setup, hold)
     - ``clk_core``
     - 1.65, 1.01
     - 0.50, 0.53
   * - ``scan_in``, ``scan_en`` (setup, hold)
     - both
     - 1.90, 0.99
     - 0.77, 0.53
   * - ``rst_core_n`` (setup only)
     - ``clk_core``
     - -0.30
     - -0.32
   * - ``out_valid``, ``out_data``, ``out_last`` (clock to output)
     - ``clk_core``
     - 2.28 to 2.67 rising, 4.53 to 5.59 falling
     - 1.04 to 1.17 rising, 1.91 to 2.33 falling
   * - AHB-Lite outputs (clock to output)
     - ``clk_ahb``
     - 0.89 to 3.08
     - 0.38 to 1.22
   * - ``scan_out`` (clock to output)
     - both
     - 1.95 to 3.63 rising, 1.84 to 6.19 falling
     - 0.78 to 1.47 rising, 0.75 to 2.55 falling
   * - AHB-Lite outputs from ``ahb_hresetn`` (combinational)
     - none
     - 1.36 to 4.08
     - 0.54 to 1.59

The falling arcs of the decoded output are longer than the rising ones because they include the
assertion of the core reset. That path runs from the synchronizer's second stage through the reset
tree and the clear pins of the output registers, and the constraints time it (see Constraints). The
same kind of path reaches ``scan_out[3]``, which has the highest falling arc.

``ahb_hresetn`` enters ``clk_core`` at the core's event reset synchronizer and, through the clear of
``CTRL.ENABLE``, at the ``ENABLE`` synchronizer. Its combinational arcs to the slave's outputs are
false paths in the specification (Resets), because the bus samples no slave output while HRESETn is
low. The constraints declare them false, but the models carry them all the same, so the chip must
declare them false in its own constraints too.

The sample input's negative setup and its hold of about 1.1 ns come from the 1.38 to 1.88 ns of
clock tree behind the pin in the slow model of run r14. They hold when the chip clocks the sending
registers with the latency that the port budgets assume (see Clocks and resets).

Parasitics
----------

Each set is extracted once with OpenRCX, in the same way as the flow and sign-off extract. The cut
resistances come from the technology LEF, and the rules are the kit's for the frozen block and the
updated rules of the kit update (``make kit``, Metal1 to Metal5 capacitance 12% higher) for the
ECO. The three files differ only in their ``*C_UNIT`` line, which scales every capacitance of the
file, to ground and coupling alike, so a reader must honour that line (OpenSTA does). Resistance is
the same in all three.

.. list-table::
   :header-rows: 1

   * - File
     - ``*C_UNIT``
     - Capacitance
   * - ``sccc_decoder_slow.spef``
     - 1.12 PF
     - 1.12 times the extraction, the maximum RC corner
   * - ``sccc_decoder_typ.spef``
     - 1 PF
     - as extracted
   * - ``sccc_decoder_fast.spef``
     - 0.88 PF
     - 0.88 times the extraction, the minimum RC corner

The ECO's extraction already carries the update's 12% on Metal1 to Metal5, so its slow file has
about 1.25 times the frozen kit's wire capacitance on those layers.

Constraints
-----------

Each mode's SDC is written by OpenSTA's ``write_sdc``. The writing session reads the routed database
with the slow and fast Liberty and the set's slow and fast SPEF, sets ``::clock_tree_built``, sources
the mode's file from ``constraints/`` and propagates the clocks, as the flow does after the clock
tree. The port budgets count from the mean register clock arrival, which the ``signoff`` helper finds
when the file is sourced. The written file keeps the result and not the procedure. Every port delay
is a plain number against one register clock pin (``-reference_pin``), the register nearest the mean
arrival at both corners. On run r14 these are
``u_inner_siso.u_backward_bmu.gamma[190]$_DFF_PN0_/CLK`` for ``clk_core`` and
``u_ahb_regs.short_count[29]$_DFFE_PN0P_/CLK`` for ``clk_ahb``, in both modes. The budgets therefore
follow the clock tree at every corner, but the reference pins exist only in the routed netlist, so
the file serves for timing the netlist with its SPEF and not for the timing models.

``write_sdc`` keeps the clocks, their uncertainty and propagation, the drivers and loads, the case
analysis on ``scan_en`` and ``test_mode``, the derates and every exception. It leaves out the
comments, so the written reasons for the exceptions (the core reset, the reset assertion, the
``ENABLE`` crossing and the clock-domain crossings) stay in the mode files, and the Tcl variables, so
the periods appear as numbers. It also writes the separate cell and net derates as one early and one
late derate, which OpenSTA times the same. None of this changes the timing, as the check below shows.

The reset false paths go with a setting of the timer rather than of the SDC: the assertion of each
reset is timed through the clear pins of the registers that it clears, which OpenSTA does only with
its clear-to-output arcs enabled. ``write_sdc`` does not keep that setting, so the writing session
adds ``sta::set_preset_clr_arcs_enabled 1`` at the end of the file. Another timer needs its own
equivalent setting, or it leaves the reset assertion untimed.

Each written file is checked in a fresh session that has neither the mode files nor the helper. The
file must contain no ``source`` command and no reference to ``/opt`` or to the environment, or it is
not read at all. It is then read on the same database and parasitics, and at slow it must give the
same figures as the writing session, times within 1 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Where
   * - Constant from case analysis
     - every port but the clocks
   * - Arrival time, latest and earliest, by edge and clock
     - every input and output
   * - Required time, tightest for setup and for hold, by edge and clock
     - every output
   * - Worst setup and hold slack
     - each clock, and the paths from or to each port bus

On run r14 both modes pass, with a largest difference of 0.0000 ps as the check prints it. The
counts of compared figures and the worst slacks at slow were these:

.. list-table::
   :header-rows: 1

   * - Mode
     - Port constants
     - Port times
     - Bus slacks
     - ``clk_core`` setup, hold (ns)
     - ``clk_ahb`` setup, hold (ns)
   * - Functional
     - 160
     - 946
     - 50
     - +0.060, +0.179
     - +4.682, +0.349
   * - Shift
     - 160
     - 1,018
     - 50
     - +2.525, +0.179
     - +24.287, +0.349

The functional mode's +0.060 ns setup is the flow's final figure.

Frozen block and ECO
--------------------

The kit-update ECO (``make eco``) starts from the frozen block's final database and changes only
standard cells and their wiring: it replaces the banned cells in place, repairs timing with allowed
cells and routes the changed nets. It moves no port, pin shape, macro or supply shape and keeps the
outline, so the pin order, the abstract and the feed points above stand for both designs;
``make check-eco-frozen`` measures this on the ECO database, and the ECO's sign-off configuration
compares ports, pins, pin order and outline with the frozen database. The RTL, the constraints and
so the port budgets and modes are the same.

What changes is timing, and eight registers of the clock tree. Under the updated kit (12% more wire
capacitance on Metal1 to Metal5) the repair rounds ended at −0.217 ns, with 86 of the 87 failing
endpoints on paths from one select register of the backward ACS array. The ECO therefore clocks
eight such registers (``u_inner_siso.u_backward_array.shuffle_select``) from two new buffers that
tap the backward array's tree three levels above their leaves, so they launch up to 0.34 ns earlier
at slow. Every other register keeps its leaf. The ECO's final database (run r15) gives setup
+0.035 ns at slow, hold +0.199 ns at slow and +0.058 ns at fast, ``clk_core`` insertion 2.306 ns and
skew 0.472 ns, ``clk_ahb`` 0.491 and 0.018 ns (its own report: nominal delays, no port driver).
The clock-tree check on sign-off's parasitics reads ``clk_core`` 1.819 to 2.325 ns at
slow with 0.506 ns skew, against 1.693 to 2.247 ns of the frozen block, so a top level balanced to
the frozen block should use the ECO's own timing models. The ECO's reset-assertion check passes with +0.110 ns at slow
on the standard-cell Liberty that sign-off reads (run r15). The kit's newer revision of that
Liberty times the same path at −0.132 ns, so a chip that signs off with the kit's revision should
time the block's reset assertion again. ``make views-eco`` wrote its views on run r15 in 11 minutes:
the abstract check (164 pins), both SDC checks (``clk_core`` setup +0.035 ns and hold +0.199 ns in
the functional mode) and the comparison of the three timing models (162 arcs, fast at most 0.487
of slow) pass. The abstract and the pin order are the frozen block's, while the GDS, netlist,
timing models and parasitics are the ECO's own.
