Sikara-SCCC decoder specification
=================================

Sikara-SCCC decodes the serially concatenated CPM frames of a flight-test telemetry receiver. A frame
carries 1,024 information bits, coded by a 4-state rate-1/2 convolutional code, interleaved and sent
as 1,024 quaternary ARTM CPM symbols (3RC pulse, modulation index alternating 4/16 and 5/16, starting
with 4/16). The front end delivers two 8-bit I/Q samples a symbol. The decoder runs six iterations of
a max-log SISO on the CPM trellis (the inner code) and a max-log SISO on the convolutional code (the
outer code), and sends the 1,024 decisions as 32-bit words.

The block is ``sccc_decoder``, one flat level on IHP SG13G2 with eight kit SRAMs, clocked by the
receiver's 116 MHz sample-domain clock ``clk_core`` and by the 50 MHz fabric clock ``clk_ahb`` of its
AHB-Lite register slave. What is seen at the ports and registers is specified in the interface
document (*Sikara-SCCC interface*); this document describes how the decoder works inside and why it is
built that way. The Python model in ``model/sccc_model.py`` is the executable form of the arithmetic
below and is bit-exact with the RTL.

Data flow
---------

A frame passes through the units in this order:

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Sample input
     - ``sccc_sample_in``
     - Registers the sample port, packs four samples a word and fills the free bank of the sample
       double buffer. Detects short and dropped frames.
   * - Branch metrics
     - ``sccc_bmu`` (forward and backward)
     - Derotates the samples by the tilt phase, projects them on the 16 reference phases and forms the
       32 branch metrics that the ACS array needs each cycle, a priori term included.
   * - ACS arrays
     - ``sccc_acs_array`` (forward and backward) of ``sccc_acs``
     - Eight radix-4 add-compare-select units with the double-buffered state-metric bank.
   * - Inner LLR
     - ``sccc_inner_llr``
     - Symbol APPs from alpha, gamma and beta, extrinsic bit LLRs for the outer code.
   * - Inner SISO
     - ``sccc_inner_siso``
     - Window schedule, metric RAM ports, boundary metrics and their prefetch register.
   * - Interleaver
     - ``sccc_interleaver``
     - Coded-bit index of a channel position, computed.
   * - Outer SISO
     - ``sccc_outer_siso``
     - 4-state max-log SISO, one trellis step a cycle. Extrinsics, or decisions in the last iteration.
   * - Controller
     - ``sccc_controller``
     - Frame and pass sequencing, six iterations, status and event toggles.
   * - Output
     - ``sccc_output``
     - Reads the 32 decision words and sends them on valid/ready.
   * - Register slave
     - ``sccc_ahb_regs``
     - AHB-Lite slave, registers, interrupt, event counters in the fabric domain.

Each kit cell and macro sits behind one wrapper: ``sccc_sram_512x64``, ``sccc_sram_512x32``,
``sccc_sram_256x64``, ``sccc_sram_64x64``, ``sccc_clock_gate`` (``sg13g2_slgcp_1``), ``sccc_sync`` and
``sccc_reset_sync``.

An iteration is an inner pass over the whole frame followed by an outer pass. The inner pass reads
the samples and the a priori LLRs of the coded bits from the outer-to-inner RAM (none in the first
iteration) and writes extrinsic LLRs into the inner-to-outer RAM. The outer pass reads those and
writes its own extrinsics back into the outer-to-inner RAM, or, in the sixth iteration, the decision
words, which the output unit then drains. The sample bank is released after the sixth inner pass, so
the next frame can fill it while the last outer pass runs.

Signal model
------------

Symbol *n* carries the channel bits at positions *p* = 2\ *n* (most significant) and 2\ *n* + 1 as
*U* = 2·bit(2\ *n*) + bit(2\ *n* + 1), sent as α = 2\ *U* − 3. Its index is *k*\ :sub:`n`/16 with
*k*\ :sub:`n` = 4 for even *n* and 5 for odd *n*. The receiver truncates the 3RC phase response to
two symbols, so its trellis state at symbol *n* is (θ, *a*): the phase θ in units of 2π/16 of all
symbols before *n* − 1, and the previous symbol *a* = *U*\ :sub:`n−1`. Symbol *b* leads from (θ, *a*)
to ((θ + *k*\ :sub:`n−1`·*a*) mod 16, *b*). The four states (θ′, *b*) share their four predecessors
(θ′ − *k*·*a*, *a*), so a trellis step is 16 disjoint radix-4 butterflies.

With α = 2\ *U* − 3 the carrier phase also holds a part that does not depend on the data,
−(3π/16)·Σ *k*\ :sub:`i` over the symbols that have left the state. The receiver removes it by
derotating the samples of symbol *n* by the tilt

    tilt(*n*) = −3·(*k*\ :sub:`0` + … + *k*\ :sub:`n−2`) mod 32   (units of π/16)

which is 0, 0, 20, 5, 25, 10, 30, 15, 3, … and repeats every 64 symbols from symbol 1 on (symbol 0
has no predecessor, so its tilt is 0).

The receiver samples symbol *n* at 0.25 and 0.75 of a symbol period after the start of its two-symbol
window, which begins half a symbol after the transmitter's symbol start. The truncated phase response
q̃ is the centre two symbols of the 3RC response, rescaled to end at 1/2. The reference phase of
branch (*a*, *b*) at sample *s* is rounded to the π/16 grid:

    R[*n* mod 2][*a*][*b*][*s*] = round(2·(*k*\ :sub:`n−1`·(2\ *a* − 3)·q̃(1 + τ\ :sub:`s`) + *k*\ :sub:`n`·(2\ *b* − 3)·q̃(τ\ :sub:`s`))) mod 32

so that the whole reference of branch (θ, *a*, *b*) lies at 2θ + tilt(*n*) + R (π/16 units). The
rounding costs at most 5.6 degrees of phase.

Noise levels are given as Eb/N0, the energy of an information bit over the noise density. A frame
carries one information bit a symbol and has two samples a symbol, so the signal-to-noise ratio of a
sample (its squared amplitude over the variance of the complex noise) is Eb/N0 − 3 dB. The model's
channel adds noise at this ratio and then rounds and clips the samples to 8 bits. There is no
error-rate target. The decisions must equal the model's, bit for bit, at every noise level.

Arithmetic
----------

All values are two's complement. ``>>`` is an arithmetic shift (floor).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Range
   * - Samples *I*, *Q*
     - port values
     - 8 bits signed
   * - Trigonometric tables
     - C[m] = round(64·cos(πm/16)), S[m] = round(64·sin(πm/16)), m = 0..15; entry m + 16 is the
       negative of entry m
     - 7 bits signed
   * - Derotated sample
     - *I*′ = (*I*·C[t] + *Q*·S[t]) >> 6, *Q*′ = (*Q*·C[t] − *I*·S[t]) >> 6, t = tilt(*n*)
     - 9 bits signed
   * - Projections
     - P\ :sub:`s`\ [m] = (*I*′·C[m] + *Q*′·S[m]) >> 5, m = 0..15, P\ :sub:`s`\ [m + 16] = −P\ :sub:`s`\ [m]
     - 10 bits signed
   * - Channel metric
     - g(θ, *a*, *b*) = sat\ :sub:`127`\ (trunc\ :sub:`4`\ (P\ :sub:`0`\ [(2θ + R\ :sub:`0`) mod 32] + P\ :sub:`1`\ [(2θ + R\ :sub:`1`) mod 32]))
     - ±127
   * - A priori term
     - A(*b*) = *b*\ :sub:`1`·L\ :sub:`a`\ (2\ *n*) + *b*\ :sub:`0`·L\ :sub:`a`\ (2\ *n* + 1), zero in iteration 1
     - ±254
   * - Branch metric
     - γ(θ, *a*, *b*) = g + A(*b*)
     - 10 bits signed
   * - State metrics
     - modulo 2\ :sup:`12`
     - 12 bits
   * - Stored metrics
     - d = min(255, max over states − metric)
     - 8 bits unsigned
   * - LLRs
     - sat\ :sub:`127`
     - 8 bits signed

trunc\ :sub:`4` divides by 4 rounding toward zero, so the metric of θ + 8, whose reference is turned by
π, is exactly the negative channel metric of θ. sat\ :sub:`127` clips to ±127. LLRs are
ln(P(1)/P(0)) in metric units.

**Channel metric scale.** A noiseless sample of amplitude *A* (in LSB of the sample port) projects to
about 2\ *A* on its own phase, so the channel metric of the matched branch is about *A* and reaches
its limit of 127 only at full scale. Max-log decoding does not depend on a common scale of its
inputs, so the channel metric needs no noise estimate as long as the branches near the received
phase keep distinct metrics. In the model a clean frame decodes without error from an amplitude of
3 LSB to full scale, and not at 2 LSB (four frames at each of 2, 3, 4, 8, 16, 40, 64, 72, 80, 90, 100
and 127, ``python3 model/error_rate.py --amplitudes 2 3 4 8 16 40 64 72 80 90 100 127 --ebn0 none
--frames 4``). A shift of 4 in the projections would double every metric. From an amplitude of
about 64 on, every branch within about 60 degrees of the received phase would then get 127, and a
clean frame at 80 or more loses about half its bits.

The shift of 5 costs one bit of metric resolution, which shows at low amplitude. The table gives the
frame errors of the model out of 25 frames a point (``python3 model/error_rate.py``), with those of
a shift of 4 in parentheses. Every frame fails at 1 and 3 dB with either shift. Over 80 frames
(``--amplitudes 20 40 --ebn0 5.75 6 --frames 80``) the failures at 5.75 and 6 dB are 23 and 9 at
*A* = 20 against 16 and 6, and 18 and 5 at *A* = 40 against 14 and 6, so the loss at *A* = 20 is about
0.1 dB and there is none at the model's default of 40.

.. list-table::
   :header-rows: 1

   * - Eb/N0
     - *A* = 20
     - *A* = 40
     - *A* = 64
   * - 5.0 dB
     - 22 (22)
     - 20 (22)
     - 20 (25)
   * - 5.5 dB
     - 11 (12)
     - 9 (12)
     - 9 (25)
   * - 6.0 dB
     - 1 (0)
     - 0 (0)
     - 0 (23)
   * - 7.0 dB
     - 0 (0)
     - 0 (0)
     - 0 (8)
   * - noiseless
     - 0 (0)
     - 0 (0)
     - 0 (0)

**Modulo metrics.** The state metrics wrap around at 12 bits and are compared by the sign of their
12-bit difference. This is exact while every two metrics compared differ by less than 2,048. The
branch metrics of one step lie within 508 of each other: g within ±127, and A(*b*) among 0,
L\ :sub:`a`\ (2\ *n*), L\ :sub:`a`\ (2\ *n* + 1) and their sum, which lie within 254 of each other
because each LLR is within ±127. From any state every state is reachable in three inner steps (the
phase offsets 5\ *b*\ :sub:`1` + 4\ *b*\ :sub:`2` are all 16 residues), so the spread of the 64
metrics is at most 3 × 508 = 1,524, and a candidate of the compare is at most 508 further off:
2,032 < 2,048. The outer code reaches every state in two steps and stays far inside. A clean frame
drives g to ±127 only near full scale, so it comes closest to the bound there. The model checks the
spread on every step. Its largest value is 1,488 over the committed vectors (``strong_a``, a clean
frame at amplitude 127) and 1,497 over the clean frames at amplitude 127 of the sweep above.

**Stored metrics.** Metrics leave the recursions only as 8-bit distances to the best state of their
step: the forward alpha words, the inner window-boundary betas and the outer alphas and boundary
betas. Each recursion tracks the maximum of the metrics that it writes in a step, which is the
reference of the next step. Saturating at 255 only loses the order among states that are already far
off the best. A loaded set of boundary metrics (−d) has its best state at 0, so its reference is 0. The inner
array loads −d − 1 (the one's complement of d, which needs no negator); the common offset cancels in
every difference.

Inner SISO
----------

**Trellis step.** With eight ACS units an array computes two butterflies a cycle, θ′ = *c* and
*c* + 8 in cycle *c*, so a step takes eight cycles. The forward array reads α(θ′ − *k*·*a*, *a*) for
the four *a* of both butterflies through a 16:1 read multiplexer, and writes the eight new metrics
α(θ′, *b*) = max over *a* of α + γ into the other half of its bank. The backward array reads
β(θ′, *b*) and writes β(θ′ − *k*·*a*, *a*) = max over *b* of β + γ. The add-compare-select is one
cycle, from the bank read to the bank write, because the next step's first butterflies read what the
last ones wrote. Frame start and frame end are unknown states (all metrics equal).

**LLR unit.** In cycle *c* of backward step *n* the LLR unit takes the eight stored alphas of the
forward step's butterflies *c* and *c* + 8, the 32 branch metrics of the backward BMU and the eight
betas β\ :sub:`n+1`\ (θ′, *b*) that the backward array reads in that cycle. It forms
−d\ :sub:`α` + γ + (β − ref\ :sub:`β`) exactly in 13 bits, with ref\ :sub:`β` the metric of state (0, 0),
which is ready in the first cycle of the step and cancels in every difference below. It keeps, for each symbol *b*, the maximum
over the step (APP(*b*)). At the end of the step::

    Le(2n)   = sat127(max(APP2, APP3) - max(APP0, APP1) - La(2n))
    Le(2n+1) = sat127(max(APP1, APP3) - max(APP0, APP2) - La(2n+1))

and writes them to the inner-to-outer RAM at coded bits σ(2\ *n*) and σ(2\ *n* + 1), one masked byte
each.

**Windows.** The backward recursion runs over 32 windows of 32 symbols. In period *P* (256 cycles)
the forward array processes window *P* while the backward array and the LLR unit process window
*P* − 1, so a pass is 33 periods, 8,448 cycles. The backward side runs behind the forward side, so
that at a window change the LLR unit's first reads of a window do not meet the forward array's last
writes on the same alpha RAM. The plan asked for three cycles; the RTL uses four, because the forward
array writes each alpha word two cycles after reading it (the distance to the step's best metric is
known only then) and the read latency is two cycles. Each alpha RAM is then busy in every cycle of
its window and never read and written in one cycle, which an assertion in ``sccc_inner_siso``
checks. The extra cycle costs one cycle a pass. In cycle *c* of step *n* the forward array writes the
eight source metrics it has just read as word 8·(*n* mod 32) + *c* of the alpha RAM of its window's
parity, so the LLR unit reads exactly one word a cycle.

**Boundary metrics.** The backward recursion of window *w* starts from the betas on which window
*w* + 1 ended in the previous iteration, kept as 8-bit distances in slot *w* of the boundary RAM
(eight words). In the first iteration of every frame, and for window 31, all are equal and the RAM is
not read, so no frame depends on the one before. Slot *w* is read during the preceding period, while
the port is otherwise idle, into a 64-metric prefetch register in ``sccc_inner_siso`` (512 flops). At
the window change that register loads the half of the bank that the first step reads, in one cycle,
and the first step writes the other half, which holds the finished window's end metrics. Those are
written to slot *w* − 1 during that first step: word *j* of a slot holds exactly the metrics that the
first step overwrites in cycle *j*, so each is read before it changes. The end metrics of window 31
go to slot 30 in the first cycles of the next pass, when the backward array is still idle. Slot 31 is
never used.

**Memory traffic.** Each direction reads one sample word every two steps and two a priori LLRs a
step (the byte is chosen by σ mod 4). The LLR unit writes two bytes a step. All accesses sit on fixed
cycles of the step, so no port is ever asked for twice in a cycle.

Outer SISO
----------

The outer code is the (7,5) feed-forward code from state 0, not terminated: *c*\ :sub:`2t` =
*u*\ :sub:`t` ⊕ *u*\ :sub:`t−1` ⊕ *u*\ :sub:`t−2` and *c*\ :sub:`2t+1` = *u*\ :sub:`t` ⊕ *u*\ :sub:`t−2`.
The state is 2·\ *u*\ :sub:`t−1` + *u*\ :sub:`t−2`; the forward metrics start at (0, −255, −255, −255).
The branch metric is *c*\ :sub:`1`·L(2\ *t*) + *c*\ :sub:`2`·L(2\ *t* + 1).

The outer SISO takes one trellis step a cycle, forward on window *j* and backward on window *j* − 1,
over 16 windows of 64 steps: 17 × 64 = 1,088 cycles. Alphas are packed two steps to a 64-bit word,
so the forward write and the backward read share the single port of the 64x64 RAM on alternate
cycles, and the RAM holds two windows. The backward boundary metrics are kept in registers (16 × 4
distances) and, as for the inner code, are all equal in the first iteration and for window 15. The
outer side reads one inner-to-outer word a cycle, forward and backward alternately, and writes one
outer-to-inner word every two cycles. Its extrinsics are::

    Le(c1) = sat127(max over branches with c1 = 1 - max over c1 = 0 - L(2t))

with the branch value −d\ :sub:`α` + γ + (β − ref\ :sub:`β`), and likewise for *c*\ :sub:`2`. In the
sixth iteration it writes decision words instead, *u*\ :sub:`t` = 1 when the best branch with
*u* = 1 beats the best with *u* = 0, bit *j* of word *i* being *u*\ :sub:`32i+j`.

Interleaver
-----------

The coded bit at channel position *p* (symbol *p*/2, most significant bit first) is coded bit

    σ(*p*) = (31·*p* + 64·*p*\ :sup:`2`) mod 2048

Because 64·*p*\ :sup:`2` mod 2048 depends only on *p* mod 32, σ needs a 5-bit square and no table.
The outer side reads and writes the extrinsic RAMs in coded-bit order and the inner side applies σ to
its own accesses, which are few.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
     - Accesses
   * - ``u_smp_ram0``, ``u_smp_ram1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - sample double buffer, four samples a word
     - filled one word every four samples; decoding reads two words every 16 cycles
   * - ``u_i2o_ram``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - inner-to-outer extrinsics, four LLRs a word
     - inner writes two LLRs a step (byte mask); outer reads a word a cycle
   * - ``u_o2i_ram``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - outer-to-inner extrinsics; decisions in iteration 6
     - inner reads four a step; outer writes a word every two cycles; output reads 32 words
   * - ``u_alpha_ram0``, ``u_alpha_ram1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - inner forward metrics, alternate windows
     - a word a cycle written, a word a cycle read, never both in one cycle on one RAM
   * - ``u_beta_ram``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - window-boundary betas, eight words a window
     - eight reads and eight writes a window
   * - ``u_outer_ram``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - outer forward metrics, two steps a word
     - a word every two cycles each way

The read access at slow_1p08V_125C is 6.42 ns for 512 words and 5.15 ns for 256 and 64 words, so
every wrapper registers ``A_DOUT`` in flops placed at the macro's pins, with no logic in between, and
a read has a latency of two cycles. Address, data and enables come from registers. An enable is high
only in a cycle in which the table above gives its RAM a read or a write, so while no frame is being
decoded or sent, the fill writes of the sample buffer are the only accesses. The BIST inputs are
tied off, ``A_DLY`` is tied high and whole-word RAMs tie ``A_BM`` high. The SRAMs' only fast view is
characterized at −55 C, and it is used at the fast corner.

Cycle budget
------------

An inner pass is 33 × 256 = 8,448 cycles and an outer pass 17 × 64 = 1,088, so an iteration is
9,536 cycles and six are 57,216. The frame target is 58,000 cycles, which leaves 784 cycles a frame
for pipeline fill, RAM latency, the four-cycle backward offset and pass changes, about 65 cycles per
pass. Passes follow each other with no idle cycle. The next frame's first inner pass starts as soon
as the last outer pass ends, because iteration one reads no a priori from the outer-to-inner RAM
while the output unit drains it. The next frame's first outer pass waits for that drain to finish,
which takes about 40 cycles with the output never stalled.

``frame_cycles``, the figure that the testbench measures, is the number of ``clk_core`` cycles between
the ``out_last`` transfers of consecutive frames in sustained decoding: samples always arrive ahead of
the decoder and ``out_ready`` stays high. At 116 MHz, 58,000 cycles a frame are 2.05 Mb/s of decoded
data.

**Sizing.** ``ACS_COUNT`` radix-4 units per recursion set the step time to 64/``ACS_COUNT`` cycles.
Eight is the only value that meets both the memories and the throughput: at 4 a frame takes
6 × (16,896 + 1,088) = 107,904 cycles, and at 16 an array would write 128 bits of alpha a cycle into a
64-bit port. The parameter stays in the RTL; only 8 is implemented and verified. The first synthesis
confirms the value but not the planned size of about 30,000 cells: the design has 68,837 cells
(0.974 mm²). Each ACS array takes about 0.19 mm², half of it in its bank, and each BMU about
0.12 mm². The planned size is corrected here and in the floorplan rather than the function.

Measured by the testbench, a pass takes 8,470 inner and 1,101 outer cycles from start to start
(plus one cycle at each pass change), and ``frame_cycles`` is 57,432.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``clk_core``
     - 8.62 ns (116 MHz); 40 ns in ``shift``
     - 0.26 ns
     - 0.05 ns
     - all decoding logic, sample input, output
   * - ``clk_ahb``
     - 20 ns (50 MHz); 40 ns in ``shift``
     - 0.6 ns
     - 0.05 ns
     - register slave and its counters

The clocks are asynchronous. Every crossing is a single bit: ``CTRL.ENABLE`` enters ``clk_core``
through a two-flop synchronizer and is sampled at an accepted frame start. The core status levels
(in reset, busy) enter ``clk_ahb`` through two-flop synchronizers. The core events (frame done, frame
dropped, short frame) cross as toggles into pulse synchronizers, and the fabric counts the pulses.
Timing holds at slow_1p08V_125C with maximum RC, and hold also at fast_1p32V_m40C with minimum RC,
with 5% on-chip variation.

Both clock trees must stay within 2.7 ns of insertion delay and 0.6 ns of skew at the slow corner.
The ``clk_core`` tree starts at the west pin and is built from the centre of the logic band to the
eight macro clock pins and the flops, with leaves of at most eight sinks, the kit's fanout limit.

**Early macro clocks.** At slow_1p08V_125C the SRAMs hold ``A_DIN`` about 1.03 ns, ``A_ADDR`` and
``A_BM`` 0.89 ns and the enables 0.42 ns after ``A_CLK``, against about 0.34 ns of clock-to-output
from a register beside them. Each macro's clock is planned about 0.2 ns ahead of its input and
``A_DOUT`` registers. This helps the read path and reduces the hold that repair must add at the macro
pins (about 0.5 ns of data-path delay at ``A_DIN``, less at the other pins), for which room is kept
in the channels. The advance and the spread of the flop arrivals share the 0.6 ns skew limit: an
advance of 0.5 ns would leave only 0.1 ns for the spread of about 6,000 flops across the die. Run r06
advanced the macros by 0.3 ns and measured 0.579 ns of skew, and the kit update's wire capacitance
raises insertion and skew by a few percent, so the frozen block advances them by 0.2 ns. The kit update bans the delay cells, so hold repair uses buffers of drive 2 and more.

Resets
------

``rst_core_n`` resets the core domain. It is sampled by a two-stage synchronizer without an
asynchronous clear, so the core's internal reset is asserted and released from a ``clk_core`` flop,
two edges after the pin. A raw asynchronous assertion would clear the core flops at slightly
different instants outside static timing, and logic decoded from them could pass a false event into
the toggles that survive the core reset. With the reset taken from a flop, its assertion is a timed
path through the clear pin of each register that it clears and on to every unreset register, event
toggle, SRAM pin and output (the constraints enable the timer's clear-to-output arcs, and ``make
reset-assertion`` reports the worst such path at each corner and mode). A path that ends at a
register cleared by the same reset is a false path. That register is itself held clear at the first
edge after the assertion, since its clear arrives within the cycle (its recovery check times the
same net), and it stays clear until the release. ``clk_core`` must therefore run during the reset.

The assertion of ``ahb_hresetn`` is timed the same way, from the pin with its input delay, into the
registers that it does not clear (the ``ENABLE`` synchronizer among them). Its paths into the slave's
outputs are false, because the bus samples no slave output while ``HRESETn`` is low.

``ahb_hresetn`` resets the fabric domain as AHB-Lite defines HRESETn: asserted asynchronously,
released in step with ``clk_ahb`` by the system, and timed as an AHB input (recovery and removal). The
slave has no synchronizer on it and takes a transfer in the first ``clk_ahb`` cycle after it rises. It
also enters ``clk_core`` through a reset synchronizer (asynchronous assertion, two-edge release) whose
output clears only the core's event toggles, which ``rst_core_n`` never clears. A reset of one domain
alone therefore leaves both ends of every toggle equal and creates, loses or doubles no event. The
receiving stages of level synchronizers have no reset.

In ``test_mode`` each synchronized reset follows its pin directly, so the tester holds the resets
inactive during shift. The outcome of each reset at the ports, the events counted around it and the
minimum lengths are given in the interface document.

Control bits
------------

``CTRL.ENABLE`` is sampled once, at an accepted ``smp_first``. A frame that starts while it is clear
is ignored. A frame that started while it was set is completed, decoded and sent even if the bit is
cleared or the fabric is reset later: an accepted complete frame is always decoded unless the core is
reset. Clearing ``ENABLE`` therefore stops the block at a frame boundary with no frame left in a
buffer.

Floorplan
---------

The outline is a 1.4:1 rectangle, long side east-west, sized for 52% utilization (cells and macros
over the core area) at the start of placement with the scan flops in. The plan assumed 0.62 mm² of
scanned cells, which with the 0.79 mm² of macros gave a core of about 2.71 mm² (1,948 by 1,391 um).
The first synthesis measured 0.974 mm² of cells (68,837 cells without ABC buffers, 8,451 flops),
0.024 mm² of tie cells and 0.123 mm² for the scan flops over plain ones, so the start of placement
holds 1.911 mm² and the core is 1.911 / 0.52 = 3.674 mm²: 2,268.00 by 1,621.62 um on the site and
row grids, inside a die of 2,283.36 by 1,636.74 um. Since RTL freeze the die and core are fixed in
``flow/config.mk``, so that a later synthesis cannot move them, and ``flow/outline.tcl`` reports the
utilization at the start of placement against them.

**RTL freeze.** The RTL is frozen after the first full pass to GDS, with the measured area above: 0.974
mm² of cells without ABC buffers and 1.911 mm² with tie cells, scan and macros at the start of
placement, so the core is 2,268.00 by 1,621.62 um (1.40:1, long side east-west) at 52% utilization.
That pass called for no RTL change, since its misses were in placement and routing. A later RTL change
needs a reason from a report, a review finding or a failing test, and is recorded in the run table.

The x positions below are the plan's, measured from the core's west edge. With the wider core the
macros anchored to the west keep them, and ``u_o2i_ram`` and ``u_outer_ram`` keep their distance to
the east edge (20 and 10 um), so the east openings are about 470 um wide.

The macros sit in rows along the north and south edges, unrotated, with the logic band between them
running west to east in data-flow order: sample input, BMUs, ACS arrays and LLR unit, interleaver,
outer SISO, output. The inner rows face the band with their pins (R0 in the north, MX in the south).
The outer rows stand against the die edge, with an 80 um channel into which their pins face. Each
channel opens to the band at the centre (x 794 to 1,000 um) and at the east end (x 1,784 to
1,938 um), so no part of it carries more than about 140 nets.

The area behind each inner macro, up to the outer row or the die edge, is a soft placement blockage.
A cell placed there reaches the band only around the macro's end, a detour that the placer's straight
wire estimate misses: in the first route a flop there was fed over 1.3 mm of wire and missed setup by
1.1 ns. Global placement keeps the logic in the band, and repair buffers may still be legalized in
the channels.

.. list-table::
   :header-rows: 1

   * - Row
     - Macro
     - x (um, core)
     - Pins leave by
   * - north outer (R0)
     - ``u_beta_ram``
     - 10 to 794
     - centre opening
   * - north outer (R0)
     - ``u_i2o_ram``
     - 1,050 to 1,467
     - centre opening
   * - north outer (R0)
     - ``u_o2i_ram``
     - 1,511 to 1,928
     - east opening
   * - north inner (R0)
     - ``u_smp_ram0``
     - 10 to 794
     - directly
   * - north inner (R0)
     - ``u_alpha_ram0``
     - 1,000 to 1,784
     - directly
   * - south inner (MX)
     - ``u_smp_ram1``
     - 10 to 794, on the south edge
     - directly
   * - south inner (MX)
     - ``u_alpha_ram1``
     - 1,000 to 1,784
     - directly
   * - south outer (MX)
     - ``u_outer_ram``
     - 1,154 to 1,938
     - east opening

The AHB pins use the gap in the north outer row above the centre opening, the output pins the east
edge, the sample pins, ``clk_core`` and ``rst_core_n`` the west edge, and the scan pins the south
edge between ``u_smp_ram1`` and ``u_outer_ram``. Pins are on Metal3 at the west and east edges and on
Metal2 at the north and south edges. Signals use Metal1 to Metal5.

Power grid
----------

The grid has Metal1 rails, Metal5 straps east-west over the cells and TopMetal1 straps north-south,
which are the block's supply pins. TopMetal2 is left to the chip. Every SRAM gets a macro grid of
Metal5 straps placed on its own ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pin bands, found from the pin
shapes by query, because the ``VDDARRAY!`` band of the 64x64 macro is only 18.9 um tall and a coarse
core pitch can miss it. The static IR drop stays within 3% on each rail, with the grid fed only at the
chip's TopMetal2 crossings given in the integration notes.

Scan and clock gating
---------------------

The block is full scan with eight chains, stitched by placement: chains 0 to 6 on ``clk_core`` and
chain 7 on ``clk_ahb``, so no chain mixes clocks and no lockup latch is needed. No chain ends on a
synchronizer's first stage. ``scan_en`` and ``test_mode`` are held by case analysis: both 0 in
``func`` and both 1 in ``shift``, where both clocks run at 40 ns.

Clock gates are ``sg13g2_slgcp_1`` behind ``sccc_clock_gate``, with the scan enable on ``SCE``. They
gate the state-metric banks, the BMU and LLR pipelines, the outer SISO and the sample packer when
idle. The gate has a drive of 1 and cannot keep a leaf of eight flops within 150 ps of clock slew,
so each gate drives one tree buffer or at most five flops.

Kit update
----------

After the frozen block is closed, the kit update bans ``sg13g2_dlygate4sd1_1``,
``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_1``, ``sg13g2_inv_1`` and the families
``sg13g2_a21oi_*`` and ``sg13g2_o21ai_*``, and adds 12% capacitance per unit length on Metal1 to
Metal5. A set-up script writes an updated platform copy under ``build/`` from the installed kit. The
update is taken by an ECO on the frozen routed database with the same targets: no banned cell
remains, and outline, macros, pins and grid stay frozen, with at most 5% of the other cell instances
replaced or moved.

The frozen block keeps margin for the update. Timed with 12% more wire capacitance on the
extracted wiring of run r06, setup at slow went from +0.051 ns to −0.348 ns (an estimate that
scales the whole extracted capacitance), mostly on the inner SISO's branch-metric and forward-metric
paths. The repairs after the clock tree and in the first routing round therefore work to a setup
margin of 0.3 ns, and the macro clock advance is 0.2 ns so that the skew keeps room under its limit.
Hold repair uses buffers of drive 2 and more throughout, so that no delay cell has to be replaced at
an SRAM pin.
