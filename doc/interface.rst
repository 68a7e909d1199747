Sikara-SCCC decoder interface
=============================

``sccc_decoder`` takes frames of 2,048 signed I/Q samples (1,024 ARTM CPM symbols, two samples per
symbol) on its west edge, decodes each frame in six iterations, and sends the 1,024 decided
information bits as 32 words of 32 bits on its east edge. An AHB-Lite register slave on the north
edge enables the decoder, reports its status, and counts decoded, dropped and short frames. The
decoding algorithm is described in the specification. This document gives what can be seen at the
ports, cycle by cycle where it matters, so that a testbench can be written from it alone.

The block has two clocks. ``clk_core`` (116 MHz, 8.62 ns) runs the sample input, the decoder and the
output. ``clk_ahb`` (50 MHz, 20 ns) runs the register slave. The two clocks are asynchronous, and
every signal between the domains passes a two-flop synchronizer.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 10 57

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - input
     - 1
     - \-
     - Core clock, 116 MHz
   * - ``rst_core_n``
     - input
     - 1
     - async
     - Core reset, active low (see Resets)
   * - ``smp_valid``
     - input
     - 1
     - ``clk_core``
     - A sample is present on ``smp_i`` and ``smp_q``
   * - ``smp_first``
     - input
     - 1
     - ``clk_core``
     - With ``smp_valid``, the sample is the first of a frame
   * - ``smp_i``
     - input
     - 8
     - ``clk_core``
     - In-phase sample, two's complement
   * - ``smp_q``
     - input
     - 8
     - ``clk_core``
     - Quadrature sample, two's complement
   * - ``out_valid``
     - output
     - 1
     - ``clk_core``
     - ``out_data`` holds a decoded word
   * - ``out_data``
     - output
     - 32
     - ``clk_core``
     - Decoded word (see Decoded output format)
   * - ``out_last``
     - output
     - 1
     - ``clk_core``
     - The word is the last (32nd) of its frame
   * - ``out_ready``
     - input
     - 1
     - ``clk_core``
     - The receiver takes the word in this cycle
   * - ``clk_ahb``
     - input
     - 1
     - \-
     - Fabric clock, 50 MHz
   * - ``ahb_hresetn``
     - input
     - 1
     - ``clk_ahb``
     - AHB-Lite HRESETn: asserted asynchronously, released in step with ``clk_ahb``
   * - ``ahb_hsel``
     - input
     - 1
     - ``clk_ahb``
     - Slave select
   * - ``ahb_haddr``
     - input
     - 12
     - ``clk_ahb``
     - Byte address
   * - ``ahb_htrans``
     - input
     - 2
     - ``clk_ahb``
     - Transfer type (IDLE, BUSY, NONSEQ, SEQ)
   * - ``ahb_hwrite``
     - input
     - 1
     - ``clk_ahb``
     - Write (1) or read (0)
   * - ``ahb_hsize``
     - input
     - 3
     - ``clk_ahb``
     - Transfer size, only 3'b010 (word) is accepted
   * - ``ahb_hwdata``
     - input
     - 32
     - ``clk_ahb``
     - Write data, in the data phase
   * - ``ahb_hready``
     - input
     - 1
     - ``clk_ahb``
     - The previous transfer on the bus has completed
   * - ``ahb_hreadyout``
     - output
     - 1
     - ``clk_ahb``
     - This slave's data phase completes in this cycle
   * - ``ahb_hresp``
     - output
     - 1
     - ``clk_ahb``
     - ERROR (1) or OKAY (0)
   * - ``ahb_hrdata``
     - output
     - 32
     - ``clk_ahb``
     - Read data in a read's data phase, zero otherwise
   * - ``ahb_irq``
     - output
     - 1
     - ``clk_ahb``
     - Interrupt, active high, level
   * - ``scan_en``
     - input
     - 1
     - \-
     - Scan shift enable, 0 in functional operation
   * - ``test_mode``
     - input
     - 1
     - \-
     - Test mode, 0 in functional operation
   * - ``scan_in``
     - input
     - 8
     - see Test
     - Scan chain inputs
   * - ``scan_out``
     - output
     - 8
     - see Test
     - Scan chain outputs

Every input is sampled at the rising edge of its clock, and every output changes only after a rising
edge. ``out_valid``, ``out_data``, ``out_last``, ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_irq``
come straight from registers. ``ahb_hrdata`` is selected from registers by the address captured in
the address phase.

Sample input
------------

A sample is taken in every ``clk_core`` cycle in which ``smp_valid`` is high. Samples may come back
to back. The front end's converter gives one sample every four cycles, but the decoder places no
limit on the spacing. The sample port has no ready signal, because the front end cannot be stalled.

A frame is 2,048 samples. The first carries ``smp_first`` = 1 together with ``smp_valid`` = 1, the
other 2,047 carry ``smp_first`` = 0. Samples 2k and 2k + 1 belong to symbol k. ``smp_first`` without
``smp_valid`` is ignored.

The decoder holds two sample buffers. One can be filled while the other is decoded, and a full buffer
can wait while another frame is decoded. Frames are decoded in the order in which they arrived.

``CTRL.ENABLE`` is read only at a frame start. A frame that was accepted is always stored, decoded
and sent, even if ``ENABLE`` is cleared meanwhile, unless the core is reset. A write to
``CTRL.ENABLE`` reaches the sample input through a synchronizer. Counting the ``clk_ahb`` edge that
ends the write's data phase as W, a frame start whose ``smp_first`` is sampled at the first or second
``clk_core`` edge after W sees either value, and at the third or later the new one. The constraints
bound the path into the synchronizer to 4 ns, so it takes the new value by the second edge. At the
first edge the old value is not assured, because ``clk_core`` reaches its registers later than
``clk_ahb`` reaches its own.

The outcomes at a frame start (a sample with ``smp_first`` = 1) are:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - ``ENABLE``
     - Buffers
     - Outcome
   * - 1
     - a frame is being filled (fewer than 2,048 samples received)
     - The partial frame is discarded and counted as short (``SHORT_FRAME``). The new frame is
       stored in its place.
   * - 1
     - no frame is being filled, a buffer is free
     - The new frame is stored.
   * - 1
     - no frame is being filled, no buffer is free
     - The new frame is dropped and counted (``FRAME_DROPPED``). Its samples are ignored up to the
       next frame start, even if a buffer becomes free meanwhile.
   * - 0
     - a frame is being filled
     - The partial frame is discarded and counted as short. The new frame is ignored without an
       event.
   * - 0
     - no frame is being filled
     - The new frame is ignored without an event.

A buffer is free again once the sixth inner pass over its frame has ended, one outer pass (about
1,100 cycles) before the frame's first word. When the decoder frees a buffer in the same cycle in
which a frame start is processed, the frame start finds that buffer free.

A sample without ``smp_first`` is stored only while a frame is being filled. After the 2,048th
sample the frame is complete, and further samples without ``smp_first`` (a long frame) are ignored
without an event. Samples are also ignored after a dropped or ignored frame start, after a reset,
and while the core is in reset, up to the next accepted frame start. A frame start that comes right
after a complete frame is not a short frame.

The last word of a frame is transferred within 58,000 ``clk_core`` cycles of the later of its last
sample and the previous frame's last word, plus the cycles in which ``out_ready`` held one of its
words back. Frames that arrive on average faster than the decoder sends them fill both buffers and
are then dropped.

Output
------

The decoder sends the 32 words of a frame in order, word 0 first, with ``out_last`` = 1 on word 31
only. A word is transferred at a rising edge of ``clk_core`` at which ``out_valid`` and ``out_ready``
are both high. Once ``out_valid`` is high it stays high, and ``out_data`` and ``out_last`` hold, until
the word is transferred. ``out_ready`` may change in any cycle and may be high while ``out_valid`` is
low.

While ``out_ready`` stays high the 32 words leave in 32 consecutive cycles. The receiver may stall for
any number of cycles. A stall delays decoding, because the next frame's decoding can start, but its
first outer pass waits until the previous frame's words have all been sent. A long stall therefore
fills both sample buffers, and frames are then dropped at the input.

The ``FRAME_DONE`` event of a frame is generated in the ``clk_core`` cycle after its last word's
transfer.

Decoded output format
---------------------

Word i carries decisions u[32i..32i+31], bit j = u[32i+j]. Here u[0..1023] are the frame's
information bits in the order in which the encoder took them, as defined in the specification.

Register map
------------

The slave decodes all 12 address bits. Registers are 32 bits wide, little-endian, and accessed as
whole words only. Reserved bits read as zero, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5343_4301
   * - 0x004
     - ``CTRL``
     - RW
     - Bit 0 ``ENABLE``, reset 0: frame starts are accepted
   * - 0x008
     - ``STATUS``
     - RO
     - Bit 0 ``CORE_RESET``: the core is in reset. Bit 1 ``BUSY``: 1 from the cycle after a frame is
       taken from its buffer to the end of its sixth outer pass, so 0 while a frame is only being
       received or its words wait at the output
   * - 0x00C
     - ``EVENTS``
     - W1C
     - Bit 0 ``FRAME_DONE``, bit 1 ``FRAME_DROPPED``, bit 2 ``SHORT_FRAME``, reset 0. An event sets
       its bit, writing 1 clears it
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - Bits 2:0, reset 0, one for each ``EVENTS`` bit
   * - 0x014
     - ``FRAME_COUNT``
     - RO
     - Number of ``FRAME_DONE`` events, 32 bits, wraps, reset 0
   * - 0x018
     - ``DROP_COUNT``
     - RO
     - Number of ``FRAME_DROPPED`` events, 32 bits, wraps, reset 0
   * - 0x01C
     - ``SHORT_COUNT``
     - RO
     - Number of ``SHORT_FRAME`` events, 32 bits, wraps, reset 0

The counters and ``EVENTS`` are cleared only by ``ahb_hresetn``. ``STATUS`` follows the core through
a two-flop synchronizer. A read of ``STATUS`` shows the core's state at the ``clk_ahb`` edge before
the read's address phase, or at the edge before that if the first synchronizer flop goes
metastable.

``ahb_irq`` is a register that holds the OR of ``EVENTS & IRQ_ENABLE`` from the previous cycle, so it
rises one ``clk_ahb`` cycle after an enabled event bit is set, and falls one cycle after the last
enabled bit is cleared or masked.

AHB-Lite transfers
------------------

A transfer is taken in its address phase, at a rising edge of ``clk_ahb`` with ``ahb_hsel`` = 1,
``ahb_hready`` = 1 and ``ahb_htrans`` NONSEQ or SEQ. Its data phase is the following cycle. A write
takes ``ahb_hwdata`` at the end of the data phase. A read returns the register's value during the
data phase. Burst transfers are taken as a series of single transfers.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Transfer
     - Response
   * - word access to 0x000 to 0x01C
     - OKAY, no wait state
   * - write to ``ID``, ``STATUS`` or a counter
     - OKAY, no wait state, nothing changes
   * - any other address (including unaligned ones), or ``ahb_hsize`` other than 3'b010
     - ERROR in two cycles: ``ahb_hreadyout`` = 0 and ``ahb_hresp`` = 1, then ``ahb_hreadyout`` = 1
       and ``ahb_hresp`` = 1. A write so answered changes nothing, a read returns zero
   * - IDLE or BUSY, or ``ahb_hsel`` = 0
     - OKAY, no wait state, nothing happens

``ahb_hreadyout`` is high in every other cycle, also during reset. The slave never inserts wait
states on an OKAY transfer. During the second cycle of an ERROR response the next address phase is
taken as usual, so a master that cancels its next transfer drives IDLE in that cycle.

Collisions and ordering
-----------------------

Two requests can meet in the register slave. Each case below has one outcome.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A read in the cycle after a write to the same register (back-to-back transfers)
     - The read returns the new value. The write commits at the edge that ends its data phase, which
       is the read's address phase, and the read's data phase follows.
   * - An event sets an ``EVENTS`` bit in the cycle in which a W1C write to that bit commits
     - The bit stays 1 (the event wins). An event one cycle earlier is cleared by the write, and an
       event one cycle later sets the bit again.
   * - An event increments a counter in the cycle in which a read of that counter is in its data
       phase
     - The read returns the value before the increment, and the increment is kept, so no event is
       lost. The next read shows it.
   * - Several events of different kinds in one cycle
     - Each sets its own bit and counter.

Two frames can meet at the sample input, and frame starts, buffers and the decoder can meet there.
These outcomes are listed in the tables under Sample input.

Event latency
-------------

Each core event flips a toggle in the ``clk_core`` domain, in the cycle after the event's cause:

- ``FRAME_DONE``: the last word's transfer on the output port;
- ``FRAME_DROPPED`` and ``SHORT_FRAME``: the frame start, one ``clk_core`` cycle after the port
  samples ``smp_first``.

The toggle is synchronized into ``clk_ahb``. The ``EVENTS`` bit and the counter are updated together,
at the third or fourth ``clk_ahb`` edge after the toggle flips, so a read whose data phase starts
90 ns after a frame's last transfer already counts it. ``ahb_irq`` follows one ``clk_ahb`` cycle later.

Because every event crosses as a toggle, events of one kind that come closer together than two
``clk_ahb`` cycles (40 ns) may be counted fewer times than they occurred. Decoded frames are
thousands of cycles apart, so this can only happen with short or dropped frames of fewer than five
samples.

Resets
------

Each reset clears its own domain. Neither reset creates, loses or doubles an event on its own, except
for the events that the tables below list as not counted.

``rst_core_n`` is asynchronous and active low. The core samples it with ``clk_core`` through two
flops and asserts its internal reset from the second one, so the reset takes effect two ``clk_core``
edges after ``rst_core_n`` falls (three if the first flop goes metastable), and ends two or three
edges after it rises. The clearing of the core registers is therefore a timed, synchronous event.
``clk_core`` must run during the reset.

``ahb_hresetn`` is the AHB-Lite HRESETn. It clears the register slave at once and is released in step
with ``clk_ahb``. The slave takes a transfer in the first ``clk_ahb`` cycle after ``ahb_hresetn`` has
risen: its address phase is sampled at the first rising edge after the release. The same reset also
clears the core's event toggles, through a synchronizer into ``clk_core`` that asserts at once and
releases two ``clk_core`` edges after ``ahb_hresetn`` rises.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - 
     - ``rst_core_n`` alone
     - ``ahb_hresetn`` alone
   * - Sample input
     - Ignores samples from two to three ``clk_core`` edges after ``rst_core_n`` falls until the first
       frame start after the release. Both buffers are emptied. After ``rst_core_n`` rises, a sample
       sampled at the fourth ``clk_core`` edge or later is taken, and one at the third edge may be.
     - Keeps working. ``ENABLE`` is 0, so later frame starts are ignored until software sets it.
       Frames already accepted are decoded and sent.
   * - Decoder
     - The frames in the buffers and the frame being decoded are lost, with no event.
     - Keeps working.
   * - Output
     - ``out_valid`` falls two to three edges after ``rst_core_n`` falls, and the rest of a frame
       being sent is lost, with no ``FRAME_DONE``. A word transferred before ``out_valid`` falls
       counts as sent.
     - Keeps working.
   * - Register slave
     - Keeps working, and keeps ``CTRL``, ``IRQ_ENABLE``, ``EVENTS`` and the counters.
       ``STATUS.CORE_RESET`` reads 1 while the core is in reset.
     - Takes nothing while ``ahb_hresetn`` is low: ``ahb_hreadyout`` = 1, ``ahb_hresp`` = 0,
       ``ahb_hrdata`` = 0, ``ahb_irq`` = 0. Every register returns to its reset value.
   * - Events
     - Every event whose cause came before the internal reset took effect is counted: a frame whose
       last word was transferred, and a short or dropped frame whose frame start the port had
       sampled. No other event is created.
     - Events of the reset period are not counted. For four ``clk_ahb`` cycles after the release
       the slave takes the synchronized toggles as its new reference instead of counting, so an event
       whose toggle flips within two ``clk_ahb`` cycles (40 ns) of the release may not be counted,
       and a later one is counted. The toggles stay cleared for the first two or three ``clk_core``
       edges after the release.

With both resets together, every register of the block returns to its reset value, and the outcomes
of both columns apply.

The minimum lengths come from the synchronizers that each reset must pass or clear:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum low time
     - Derivation
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - In four cycles the pin is sampled low at four edges, the first of which may go metastable, so
       the internal reset lasts at least three cycles (25.9 ns). That is longer than a ``clk_ahb``
       period, so ``STATUS.CORE_RESET`` captures every core reset.
   * - ``ahb_hresetn``
     - 4 ``clk_core`` cycles and 2 ``clk_ahb`` cycles
     - ``ENABLE`` clears at once, reaches the core's two-flop synchronizer within 4 ns (a bound of
       the constraints) and must pass it before the reset ends, so that no frame start after the
       reset is taken on the old value. That takes three ``clk_core`` edges (see Sample input). A fourth cycle is needed because the release is
       asynchronous to ``clk_core``: a frame start sampled at the edge nearest the release must also
       see ``ENABLE`` low. The two ``clk_ahb`` cycles load the slave's own synchronizers, which have
       no reset, with the current core status, so ``STATUS`` is valid in the first read after the
       reset.

The event toggles need no minimum: they are cleared at once on both sides. A reset shorter than these
minimum lengths is not supported.

Test
----

The block has full scan with eight chains. Chains 0 to 6 are clocked by ``clk_core`` and chain 7 by
``clk_ahb``, so no chain mixes clocks. Chain k shifts from ``scan_in[k]`` to ``scan_out[k]``. In scan
shift both clocks run at 25 MHz (40 ns) with ``scan_en`` = 1 and ``test_mode`` = 1.

``scan_en`` opens every clock gate. With ``test_mode`` = 1 the internal resets follow their pins
directly, bypassing the reset synchronizers, so the tester holds ``rst_core_n`` and ``ahb_hresetn``
high during shift. In functional operation ``scan_en`` and ``test_mode`` must be 0. Chains are
stitched after placement, so the RTL drives ``scan_out`` low and leaves ``scan_in`` unused.
