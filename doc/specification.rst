Specification
=============

Okahandja-PRX is the receive synchronizer of a broadband powerline modem. It
sits on the board between the analog front end (AFE) and the host modem
processor of a utility meter or grid terminal, and it must last 20 years at
125 C junction. The AFE delivers real 12-bit samples at 25 MS/s. The chip finds
each frame with a preamble correlator, corrects the sample clock with a cubic
interpolator, transforms each OFDM symbol with a 1,024-point FFT and estimates
the channel. Every carrier that the host has marked active leaves on the host
link, rotated by the conjugate of its channel estimate, together with the
symbol's gain, mains slot and erasure flags. The host configures the chip
in-band on the same link.

The chip is built in IHP SG13G2 as one flat level, ``prx_chip``, with 70 pads
and about 64,000 standard cells around nine single-port SRAMs. The core logic
is ``prx_core``. The pins, host link packets, registers and resets are
specified in the Interface document, and each unit has its own page under
``doc/units``. This page explains how the design works and derives its main
sizes and margins. A figure marked as an estimate rests on a cell count, a
placement or a clock tree that does not exist yet, and it is replaced by the
measured figure when the runs give one.

Units and data flow
-------------------

Samples enter on the west side in the ``afe_clk`` domain, cross into
``core_clk`` through the sample FIFO and pass through the correlator and the
interpolator to the framer. The framer writes the 1,024 useful samples of each
symbol into the input buffer. The FFT transforms them in ten passes between the
working sets, and the estimator pass turns the result into staged output words
in ``chan_est``. The host link reader drains those words into the output FIFO,
which crosses into ``host_clk`` on the east side.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 42 12

   * - Unit
     - Module
     - Clock
     - Job
     - Cells (estimate)
   * - ADC capture
     - ``prx_afe_capture``
     - ``afe_clk``
     - Registers ``afe_data`` and ``afe_ovr`` at the pads, removes DC, writes
       the sample FIFO, drives ``afe_gain`` and ``afe_rx_en``
     - 800
   * - Sample FIFO
     - ``prx_async_fifo``
     - both
     - 16 words with Gray pointers, ``afe_clk`` to ``core_clk``
     - 500
   * - Correlator
     - ``prx_correlator``
     - ``core_clk``
     - ``CORR_TAPS`` sign-weighted taps, sliding power window, peak search,
       frame start, AFE gain loop
     - 7,000 at 64 taps
   * - Interpolator
     - ``prx_interpolator``
     - ``core_clk``
     - 24-bit sample-offset phase accumulator and cubic Farrow interpolator
     - 3,500
   * - Framer
     - ``prx_framer``
     - ``core_clk``
     - Counts guard and useful samples, marks impulse hits, writes the input
       buffer
     - 600
   * - FFT
     - ``prx_fft``
     - ``core_clk``
     - 1,024-point radix-2, one butterfly a cycle, ten passes
     - 8,000
   * - Estimator
     - ``prx_estimator``
     - ``core_clk``
     - Training averages, erasures, six-slot SNR, conjugate rotation,
       sample-offset estimate
     - 6,500
   * - Slot timer
     - ``prx_slot_timer``
     - ``core_clk``
     - Synchronizes ``zc_in``, measures the mains period, gives each symbol
       its slot
     - 600
   * - Host link
     - ``prx_host_tx``, ``prx_host_rx``
     - both
     - Carrier reader, packet builder, output FIFO and serializer, input
       deserializer, input FIFO and decoder
     - 2,500
   * - Registers
     - ``prx_registers``
     - ``core_clk``
     - Configuration, soft resets, status, interrupt
     - 1,500

The counts add up to about 31,500 cells, and the synchronizers, clock gates
and SRAM pin registers bring the estimate to about 32,000. The correlator is
the sizing unit. ``CORR_TAPS`` (in ``prx_pkg``) is set between 32 and 128 at
the first full synthesis so that the logic comes nearest 32,000 cells, and the
throughput does not depend on it.

The first full synthesis counted about 62,000 logic cells at 64 taps, nearly
twice the estimate, because every two-stage multiplier maps to about 1,500
cells and the chip has sixteen of them. ``CORR_TAPS`` is therefore 32, the
value nearest 32,000 (run record *Correlator size*). Synthesis of the frozen
RTL gives 64,014 cells in all (run r06 in ``runs/``), which is within the
1.5 times the planned size that the sign-off size check allows.

Memories
--------

Only carriers 0 to 511 are kept because the input is real, and every
per-carrier table is 512 words deep. All nine macros are single-port and sit
behind the wrappers ``prx_sram_512x16``, ``prx_sram_512x32`` and
``prx_sram_512x64``, which tie the BIST inputs off and register the read data
at the macro's pins. A macro never gets a read and a write in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 30 24 32

   * - Instance
     - Macro
     - Contents
     - Word
   * - ``ibuf0``, ``ibuf1``
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - Input symbol, samples 0 to 511 and 512 to 1,023
     - Sample in 15:4, bits 3:0 zero
   * - ``fft_a0``, ``fft_a1``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - Working set A, address ``a`` in bank ``parity(a)`` at row ``a[9:1]``
     - Complex value, 16-bit real part in 31:16, imaginary part in 15:0
   * - ``fft_b0``, ``fft_b1``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - Working set B, the same
     - As set A
   * - ``tone_map``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - Active flag and loading of each carrier in each mains slot, written by
       the host
     - Slot ``s`` in bits ``8s+7:8s`` (bit 7 of the byte active, bits 3:0
       loading), bits 63:48 zero
   * - ``chan_est``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - Channel estimate and the staged output word of each carrier
     - 63 active, 62 erasure, 61:47 rotated I, 46:32 rotated Q, 31:0 channel
       estimate
   * - ``slot_snr``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - SNR accumulator of each carrier in each mains slot
     - Slot ``s`` in bits ``10s+9:10s``, bits 63:60 zero

``chan_est`` is used only by the estimator, and ``tone_map`` only by the
estimator and tone-map writes. The estimator wins every conflict on these
macros, except that the carrier reader wins over FFT pass 10 (see below).

Symbol timing and throughput
----------------------------

All cycle counts in this section are ``core_clk`` cycles, counted from the
moment the last useful sample of symbol n leaves the interpolator. At 25 MS/s
and 120 MHz one sample lasts 120 / 25 = 4.8 cycles. A symbol is its guard
followed by 1,024 useful samples. At the shortest guard the chip accepts, 246
samples, a symbol lasts 1,270 samples, which is 1,270 x 4.8 = 6,096 cycles. That
is the spacing of symbols in steady state and the budget that every stage
below must meet.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Step for symbol n
     - Cycles
     - Ends at
   * - FFT pass 1, input buffer to set A
     - 512 + p
     - 532
   * - Passes 2 to 10, alternating sets, result in set B
     - 9 x (512 + p)
     - 5,320
   * - Pass 10 skips for the carrier reader
     - about 55
     - 5,376
   * - First guard sample of symbol n+2 leaves the interpolator
     -
     - 6,096
   * - Estimator pass over set B, two cycles a carrier
     - at most 1,100
     - 6,476
   * - Pass 2 of symbol n+1 starts writing set B
     -
     - 6,096 + 532 = 6,628

The pass pipeline p counts the SRAM pin registers, the operand registers and
the two multiplier stages of the butterfly, and it must stay at or below 20.
The FFT of one symbol then takes at most 10 x (512 + 20) = 5,320 cycles. The
FFT as built has p = 9 and takes 5,213 cycles when pass 10 is never held
(FFT unit page), and the bounds below keep the limit of 20.

During pass 10 the estimator reads ``chan_est`` for the per-carrier part of
the sample-offset estimate while the carrier reader may still drain the
previous symbol from the same macro. The reader wins, and pass 10 skips that
cycle. The reader takes one staged word for every two link words, one every
2 x 4.8 = 9.6 cycles when the output FIFO is full. A pass of 532 cycles
therefore loses at most about 532 / 9.6 = 55 cycles. The FFT of a symbol ends at most
5,376 cycles after its last sample.

Sample-offset deadline
~~~~~~~~~~~~~~~~~~~~~~

The correction estimated from symbol n must be in use by the phase accumulator
from the first guard sample of symbol n+2. That sample leaves the interpolator
after the whole of symbol n+1, just over 1,270 samples or 6,096 cycles after
the last sample of symbol n. With the FFT ending at 5,376 at the latest, the
finishing step of the estimate (a division of a few tens of cycles) and its
transfer to the phase accumulator have 6,096 - 5,376 = 720 cycles. This is why the
per-carrier work is done while pass 10 writes its results and not in the
estimator pass. The phase accumulator adds the step and splits its 24-bit
phase into sample advance and fraction in one cycle, and a new step applies
from the next sample.

Estimator pass and the pass-2 interlock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimator pass starts when pass 10 ends and never waits for anything else.
It reads set B, ``tone_map`` and ``slot_snr``, writes ``chan_est`` and
``slot_snr``, and takes two cycles a carrier. With its pipeline that is at
most 1,100 cycles. It ends at 5,376 + 1,100 = 6,476 at the latest.

Pass 1 of symbol n+1 writes set A and can overlap the estimator pass.
Pass 2 of symbol n+1 writes set B, which the estimator pass reads. Pass 2 must
not start while the estimator pass is busy, and the FFT holds it on
``est_busy``. In steady state pass 2 starts at 6,096 + 532 = 6,628, which is
152 cycles after the latest end of the estimator pass. The interlock never
holds the FFT at guard 246 or longer. A longer guard only widens this margin.

If the header of a symbol's packet finds the link free, it leaves within the
crossing latency of the output FIFO after the pass ends. For the last symbol
of a frame and of a run, whose packet never waits for a following symbol, the
header must appear on ``host_dout`` at most 6,600 cycles after the symbol's
last sample leaves the interpolator.

Host link output
~~~~~~~~~~~~~~~~

A symbol packet with all 512 carriers active has 2 + 2 x 512 = 1,026 words.
The host link sends one word per ``host_clk`` cycle, and one host cycle lasts
4.8 core cycles. The packet takes 1,026 x 4.8 = 4,925 cycles on the pins,
and with 1,270 host cycles per symbol the link is busy 81% of the time.

The carrier reader may read ``chan_est`` only between estimator passes. For
symbol n it can start when the pass of symbol n ends and must be done when the
pass of symbol n+1 starts, 6,096 - 1,100 = 4,996 cycles later. Against the
4,925 cycles that the packet needs on the pins, that leaves 71 cycles. Header
word 0 is pushed two cycles after the pass ends and reaches the pins after
two ``host_clk`` synchronizer stages and the output register, about 20 core
cycles in all. A reply packet of up to five words can go out ahead of the
symbol packet (24 cycles), which leaves about 27 cycles.

The reader finishes reading before the link finishes sending, by the depth of
the output FIFO. The output FIFO holds 32 words, which drain in
32 x 4.8 = 154 cycles. In steady state the reader reads its last word about
181 cycles before the next estimator pass starts. If the reader has not
finished when a pass starts (a stopped ``host_clk`` or a link reset), the
packet is ended early and counted as truncated, as the Interface
document describes, and the pass goes on.

Host link input
~~~~~~~~~~~~~~~

Packet starts on ``host_din`` are at least 16 host cycles apart and the input
FIFO holds 16 packets. The decoder takes packets in order, and a tone-map write
that is held keeps every packet behind it in the FIFO. The estimator pass
alone lasts 1,100 cycles, about 230 host cycles, in which at most
230 / 16 + 1 = 15 packets can start, and the FIFO absorbs them.

Note that tone-map writes are held from the start of FFT pass 10, not only
during the estimator pass, because pass 10 also reads the map. Pass 10 and the
estimator pass together last up to 587 + 1,100 = 1,687 cycles, about 351 host
cycles, in which 22 packets can start. A 16-packet FIFO then drops up to six
packets per symbol from a host that streams tone-map writes at the minimum
spacing. The FIFO must hold 32 packets (``ADDR_BITS`` of 5), or the minimum
spacing must be 24 host cycles, for the hold to be absorbed.

Throughput figure
~~~~~~~~~~~~~~~~~

The workload run of the chip-level testbench is the peak workload. It sends
two back-to-back frames of eight symbols with ``FRAME`` 0x0308, so that every
symbol is a training symbol, at guard 246 with all 512 carriers active. It
prints ``FIGURE symbol_cycles N``, the mean spacing in core cycles of
consecutive symbol headers within one receive frame, without the first symbol
of each frame. The goal ``bench_symbol_cycles`` is at most 6,100. In steady
state the spacing equals the symbol length of 6,096 cycles, so 4 cycles, about
650 ppm, remain for the offset of ``afe_clk`` against ``core_clk``. Preambles
are left out because frames of eight symbols behind a preamble of
``CORR_TAPS`` = 32 samples average 6,096 + 4.8 x 32 / 8 = 6,115 cycles between
symbol starts without any symbol being late.

Clocks, resets and crossings
----------------------------

The three clocks enter through input pads and are asynchronous to each other
in every mode. Uncertainty is 3% of the period for setup and 50 ps for hold.

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 12 12 28

   * - Clock
     - Pad
     - ``func``
     - ``capture``
     - ``shift``
     - Registers
   * - ``core_clk``
     - North, middle
     - 8.333 ns
     - 8.333 ns
     - 50 ns
     - All but those below
   * - ``afe_clk``
     - West, middle of ``afe_data``
     - 40 ns
     - 40 ns
     - 50 ns
     - Capture, DC loop, sample FIFO write side, ``afe_gain``, ``afe_rx_en``
   * - ``host_clk``
     - North, beside ``host_din``
     - 40 ns
     - 40 ns
     - 50 ns
     - Serializer and output registers, deserializer, input FIFO write side

Reset domains
~~~~~~~~~~~~~

``rst_n`` asserts every reset asynchronously. Each domain is released by its
own ``prx_reset_sync``, two flops on the domain's clock, which makes release
synchronous. The soft-reset bits of ``SOFT_RESET`` are flip-flops of the
register block. They join ``rst_n`` at the asynchronous input of the
``core_clk`` synchronizers, so they assert those domains just after a
``core_clk`` edge. For the ``afe_clk`` and ``host_clk`` domains ``prx_core``
registers each request in a ``core_clk`` flop, and the synchronizer samples
it in its first stage, so the soft reset asserts the domain at the second
edge of the domain's own clock, as it releases it.

A request alone needs two edges of the far clock during the pulse, which a
stopped ``afe_clk`` or ``host_clk`` does not give. The register block
therefore also drives a late flag for each part, and ``prx_core`` registers
it in a hold flop next to the request flop (``afe_hold``, ``sample_hold``,
``link_hold``). The hold joins ``rst_n`` at the asynchronous input of the
far synchronizer, so it asserts a stopped domain without a clock edge. Hold
and request fall together, and the domain is released by the second edge of
its clock after the pulse in either case.

The pad registers (``afe_gain``, ``afe_rx_en``, ``host_dout``,
``host_dout_valid`` and ``host_frame_start``) are asynchronously reset only
by a synchronizer that ``rst_n`` alone asserts. The soft domain reset clears
them synchronously, at the clock edge after the synchronizer's second stage
falls, so a soft reset reaches the pins on a path that static timing checks
against the output window. In test mode every synchronizer passes ``rst_n``
straight through, and both resets of a pad register are ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 20 12 26 42

   * - Synchronizer
     - Clock
     - Asserted by
     - Resets
   * - ``u_core_reset``
     - ``core_clk``
     - ``rst_n``
     - Registers, slot timer, input FIFO read side and packet decoder
   * - ``u_rx_host_reset``
     - ``host_clk``
     - ``rst_n``
     - Deserializer and input FIFO write side, asynchronous reset of the
       serializer's pad registers
   * - ``u_afe_reset``
     - ``afe_clk``
     - ``rst_n``, AFE soft reset through ``afe_request`` and ``afe_hold``
     - ADC capture, DC loop, gain handshake, synchronous clear of the gain
       outputs
   * - ``u_afe_pin_reset``
     - ``afe_clk``
     - ``rst_n``
     - Asynchronous reset of ``afe_gain`` and ``afe_rx_en``
   * - ``u_afe_fifo_reset``
     - ``afe_clk``
     - ``rst_n``, AFE or core soft reset through ``sample_request`` and
       ``sample_hold``
     - Sample FIFO write side
   * - ``u_sample_reset``
     - ``core_clk``
     - ``rst_n``, AFE or core soft reset
     - Sample FIFO read side
   * - ``u_datapath_reset``
     - ``core_clk``
     - ``rst_n``, core soft reset
     - Correlator, interpolator, framer, FFT, estimator
   * - ``u_tx_core_reset``
     - ``core_clk``
     - ``rst_n``, link or core soft reset
     - Carrier reader, packet builder
   * - ``u_tx_fifo_reset``
     - ``core_clk``
     - ``rst_n``, link or core soft reset through ``link_hold``
     - Output FIFO write side
   * - ``u_tx_host_reset``
     - ``host_clk``
     - ``rst_n``, link or core soft reset through ``link_request`` and
       ``link_hold``
     - Output FIFO read side, synchronous clear of the serializer's pad
       registers

A soft reset pulse lasts 64 core cycles (533 ns), and the busy flag stays
up 16 core cycles (133 ns) more. The late flag rises 32 core cycles
(267 ns) into the pulse and falls with it. The timing of each domain
follows from these figures.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Domain
     - Asserted after the pulse starts, released after it ends
     - Held in reset
   * - ``core_clk``
     - At once, and after 2 core cycles
     - 66 core cycles
   * - Output FIFO write side (``core_clk``)
     - 275 ns (33 core cycles, with the hold), and after 2 core cycles
     - 33 core cycles
   * - ``afe_clk``, ``host_clk``
     - 48 to 88 ns (one core cycle for the request flop, then the second
       edge of the domain's clock), or up to 128 ns when the first stage
       resolves one edge late. Released at the second edge after the
       request falls.
     - 13 or 14 periods of 40 ns, 12 to 15 with a late first stage
   * - ``afe_clk``, ``host_clk`` with the clock stopped
     - 275 ns (33 core cycles, the late flag and the hold flop), without
       an edge. Released at the second edge after the clock runs again.
     - Until the second edge after the clock runs again

The hold rises 275 ns into the pulse, and a running domain has been in reset
since at most 128 ns, so the hold finds it already asserted and changes
nothing. The pad registers clear at the edge after the domain asserts, 88 to
128 ns after the pulse starts (up to 168 ns with a late first stage), and at
the first edge after a stopped clock runs again. The slow domains are
released at most 15.4 core cycles after the pulse ends, within the 16 cycles
of the busy flag. Both sides of each FIFO are in reset together from at most
275 ns after the pulse starts until it ends, so a FIFO is emptied on both
sides before either side uses it again. Until its own reset asserts, the
``host_clk`` side of the output FIFO keeps sending the words that it holds.
The write side is cleared by the hold, not at the start of the pulse, so it
clears after a running ``host_clk`` side has asserted, or together with a
stopped one. The read side therefore never runs while the write pointer
jumps back, and it never launches a slot that was not written. The builder
and the reader are in reset from the start of the pulse, so no word is
written before the write side clears. The register block and the packet
decoder are reset by ``rst_n`` alone, and you can always reach the chip.
What each reset does at the ports is in the Interface document.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Crossing
     - Direction
     - Scheme
   * - Sample FIFO
     - ``afe_clk`` to ``core_clk``
     - 16 words of 13 bits, Gray pointers through two-flop synchronizers
   * - Gain handshake
     - ``core_clk`` to ``afe_clk``
     - Gain and receive enable held stable, toggle request synchronized into
       ``afe_clk``, toggle acknowledge synchronized back
   * - Output FIFO
     - ``core_clk`` to ``host_clk``
     - 32 words of 17 bits (word and packet start), Gray pointers
   * - Input FIFO
     - ``host_clk`` to ``core_clk``
     - 16 packets of 32 bits, Gray pointers, drop toggle synchronized into
       ``core_clk``
   * - ``zc_in``
     - pin to ``core_clk``
     - ``prx_sync`` in the slot timer
   * - ``rst_n``
     - pin to every domain
     - Asynchronous assertion, release through ``prx_reset_sync``
   * - Soft resets
     - ``core_clk`` to ``afe_clk`` and ``host_clk``
     - Request registered in ``core_clk`` and sampled by the first stage of
       the domain's ``prx_reset_sync``, which asserts and releases the domain
       at its own clock edges. Hold registered in ``core_clk`` on the
       synchronizer's asynchronous input, released with the request
   * - ``DC_SHIFT``
     - ``core_clk`` to ``afe_clk``
     - Quasi-static, changed only while receive is off

Every crossing path is constrained with ``set_max_delay -ignore_clock_latency``
of at most one ``core_clk`` period and with ``set_false_path -hold``, and never
with a clock group. The bound keeps the skew between the bits of a Gray
pointer or of the held gain word below one period of the receiving clock.

Test
----

The design is full scan with sixteen chains, and no chain crosses a clock
domain: fourteen on ``core_clk``, one on ``afe_clk`` and one on ``host_clk``.
Clock gates are ``sg13g2_slgcp_1`` behind ``prx_clock_gate``, with
``scan_en`` on the gate's test input so that every gated register shifts. No
chain ends on the first flop of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - Functional periods
   * - ``shift``
     - 1
     - 1
     - All three at 20 MHz from the tester
   * - ``capture``
     - 1
     - 0
     - Functional periods

.. list-table::
   :header-rows: 1

   * - Scan port
     - Pins
   * - Scan inputs
     - ``afe_data[11:0]``, ``host_din[3:0]``
   * - Scan outputs
     - ``host_dout[15:0]``, through a multiplexer selected by ``scan_en``

In test mode ``rst_n`` drives every register's reset directly, bypassing the
synchronizers and soft resets, and the tester controls reset in every cycle.

Port timing budgets
-------------------

Each budget counts from the clock edge at its pad. The clock pad and the
clock tree inside the chip are part of the chip's share. The kit's figures
below are read from the Liberty files of the slow corner (core 1.08 V, pads
3.0 V, 125 C) at the stated slew and load. Clock tree and wire figures are
estimates until the design is placed, and the table is replaced by the
placed and signed-off timing.

.. list-table:: Kit figures, slow corner
   :header-rows: 1
   :widths: 40 36 24

   * - Cell, arc
     - Condition
     - Delay (ns)
   * - ``sg13g2_IOPadIn``, pad to core
     - 0.36 ns input slew, 24 fF load
     - 0.13 rise, 0.76 fall
   * - ``sg13g2_IOPadOut16mA``, core to pad
     - 0.2 ns input slew, 10 pF
     - 4.31 rise, 4.05 fall
   * - ``sg13g2_IOPadOut4mA``, core to pad
     - 0.2 ns input slew, 10 pF
     - 8.67 rise
   * - ``sg13g2_sdfrbp_1``, clock to Q
     - 0.1 ns clock slew, 10 fF
     - 0.38
   * - ``sg13g2_sdfrbp_1``, setup of D
     - 0.1 to 0.3 ns data slew
     - 0.33 to 0.40
   * - ``sg13g2_mux2_1``
     - 0.1 ns slew, 40 fF
     - 0.34

The 0.36 ns input slew is what a ``sg13g2_buf_4`` gives into the 0.22 pF of
the input pad. Every output uses the 16 mA pad because the 4 mA pad
would take 8.7 ns, at the edge of its tables.

Host link outputs (``host_dout*``, ``host_dout_valid``, ``host_frame_start``)
have an output delay of 26 ns in a 40 ns period, which leaves the chip 14 ns.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Host output path
     - ns
   * - ``host_clk`` input pad
     - 0.22
   * - ``host_clk`` tree to the output registers (estimate)
     - 1.50
   * - Output register, clock to Q
     - 0.45
   * - Scan output multiplexer
     - 0.35
   * - Wire to the pad (estimate)
     - 0.05
   * - 16 mA output pad into 10 pF
     - 4.31
   * - OCV, 5% of the path
     - 0.34
   * - Setup uncertainty, 3% of 40 ns
     - 1.20
   * - Total
     - 8.42
   * - Margin against 14 ns
     - 5.58

Host link inputs (``host_din*``, ``host_din_valid``) arrive up to 26 ns after
the clock. The remaining 14 ns cover the data pad (0.76), the wire to the input
register (0.05), setup (0.33), OCV (0.04) and uncertainty (1.20). That leaves
11.6 ns of setup margin before the capture clock's insertion delay, which
only adds to it. The minimum input delay of 0 ns is the harder side. The data
reaches the register about 0.1 ns after the edge at the fast corner, while the
capture clock arrives later through its pad and tree. Hold repair therefore
adds delay cells of about the clock's fast-corner insertion to each input
path, paid from the setup margin.

AFE inputs (``afe_data*``, ``afe_ovr``) have an input delay of 2 ns to 18 ns,
so the chip has 22 ns for setup and the same path of about 2.4 ns leaves
19.6 ns. The 2 ns minimum covers the ``afe_clk`` insertion at the capture
registers, which sit at the pads, and no hold repair is expected.

AFE outputs (``afe_gain*``, ``afe_rx_en``) have an output delay of 16 ns, so
the chip has 24 ns. The ``afe_clk`` pad (0.22), the tree to the output
registers (0.8, estimate), clock to Q (0.45), the wire (0.05), the 16 mA pad
into 10 pF (4.31), OCV (0.29) and uncertainty (1.20) add to 7.3 ns, which
leaves 16.7 ns.

In ``shift`` every scan pin has 20 ns outside a 50 ns period, which leaves
the chip 30 ns. The longest scan output path runs from the last flop of a
``core_clk`` chain (insertion at most 3.5 ns) across the core to an east pad
(about 1.5 ns, estimate) and through the multiplexer and the 16 mA pad, about
12 ns with uncertainty, which leaves about 18 ns. Scan inputs need hold delay
of about the ``core_clk`` insertion at the fast corner, as the host inputs do.

The pins without a budget in the limits are constrained as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Pin
     - Constraint and reason
   * - ``rst_n``
     - Ends on the asynchronous inputs of the reset synchronizers in
       functional mode, where release is retimed. It gets a maximum delay of
       one ``core_clk`` period to bound the spread of the reset net. In
       ``shift`` and ``capture`` the tester holds it high.
   * - ``zc_in``
     - Ends on the first flop of a ``prx_sync``. It gets a maximum delay of
       one ``core_clk`` period, because a mains edge is seen within a few
       cycles anyway.
   * - ``irq``
     - Launched by a ``core_clk`` register and read by the host
       asynchronously. It gets the 10 pF load and an output delay of 0 ns so
       that its pad delay is reported.
   * - ``test_mode``, ``scan_en``
     - Static in each mode. They are set by case analysis, 0 and 0 in
       ``func``, 1 and 1 in ``shift``, 1 and 0 in ``capture``.

SRAM read path and multipliers
------------------------------

A read issued in one cycle is captured at the end of that cycle by a register
placed at the macro's output pins, with nothing in between. The macro's
clock to output at the slow corner leaves room for no more.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Read path, slow corner
     - 512x16
     - 512x32
     - 512x64
   * - Clock to ``A_DOUT`` (0.19 ns clock slew, 10 fF)
     - 6.33
     - 6.46
     - 6.50
   * - OCV, 5%
     - 0.32
     - 0.32
     - 0.32
   * - Wire to the pin register (estimate)
     - 0.01
     - 0.01
     - 0.01
   * - Pin register setup
     - 0.33
     - 0.33
     - 0.33
   * - Skew, macro to pin register (estimate)
     - 0.05
     - 0.05
     - 0.05
   * - Setup uncertainty, 3% of 8.333 ns
     - 0.25
     - 0.25
     - 0.25
   * - Slack in 8.333 ns
     - 1.04
     - 0.91
     - 0.87

Across the Liberty tables the clock to output runs from 6.25 ns to 6.73 ns, so
the slack of the 512x64 macro falls to about 0.55 ns at the slowest clock slew
and largest load. A mux or 300 um of wire before the pin register would take
most of that. Memory enable and write enable need 0.23 ns to 0.36 ns of setup
at moderate slews and up to 0.97 ns at the slowest, and they also come
straight from registers.

A 16-bit multiply takes 6.8 ns at the slow corner. Fed straight from the pin
register across the macro's pin edge, the path fails.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Multiply from the pin register
     - ns
   * - Pin register into a 600 um operand wire
     - 0.85
   * - OCV on the launch, 5%
     - 0.04
   * - Multiply with 5% OCV
     - 7.14
   * - Setup at the end of a slow-slew path
     - 0.39
   * - Setup uncertainty
     - 0.25
   * - Slack in 8.333 ns
     - -0.34

This is why every multiplier (butterfly, estimator rotation, Farrow
interpolator, correlator power window) has two stages, partial products and
then the final adder, and is fed from a local operand register after the pin
register. The 600 um wire then ends on the operand register with more than
6 ns to spare, and each multiplier stage carries about half of the 6.8 ns.
These stages count in the pass pipeline p.

Clock insertion and the core clock trunk
----------------------------------------

``core_clk`` enters at the middle of the north side and must reach every
register within 3.5 ns of its pad at the slow corner. The trunk runs from the
pad straight south through a gap in the middle of the north macro row to the
centre of the core, about 1 mm, and a balanced tree spreads from there.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - ``core_clk`` insertion (estimate)
     - ns
   * - Input pad
     - 0.2
   * - Trunk, pad to core centre, three buffers
     - 0.6
   * - Tree from the centre, six buffer levels
     - 1.5
   * - Clock gate
     - 0.3
   * - Total
     - 2.6

The 0.9 ns left over covers the detours around the macro rows. Every net of the
trunk from the pad to the last buffer level is routed at twice the layer's
minimum width (0.4 um on Metal2 to Metal5). The trunk switches every cycle and
charges the whole tree. The wider wire lowers its resistance and slew over
the long run and keeps its current density well inside the limit for the
chip's life.

Die and core size
-----------------

The die is square and its side is set by the west and east pad rows, which
hold 24 pads each. A row holds N pads of 80 um between two 180 um corners,
with at least a 1 um filler between neighbours and between each corner and its
first pad. Outside the pad cells are the 70 um bond pad and the 70 um
seal-ring offset. The side is therefore

   side = 2 x (70 + 70) + 2 x 180 + N x 80 + (N + 1) x 1

which gives 280 + 360 + 1,920 + 25 = 2,585 um for N = 24. This is the die
side in the Pad order table. The 2,560 um die that 24 pads alone would fill
leaves no room for the fillers. The pad cells end 320 um inside the die edge,
and the space inside the pad ring is 2,585 - 2 x 320 = 1,945 um square.

The core outline is fixed at RTL freeze by 53% utilization with the macros
counted.

.. list-table::
   :header-rows: 1
   :widths: 34 26 10 30

   * - Macro
     - LEF size (um)
     - Count
     - Area (um²)
   * - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 236.8 x 191.34
     - 2
     - 90,619
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - 4
     - 318,880
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 3
     - 450,307
   * - Total
     -
     -
     - 859,805

The standard cells of the synthesized netlist take 0.86 mm² with scan flops
(run r06), so

   core side = sqrt((0.860 + 0.86) mm² / 0.53) = 1,800 um

and the floorplan of run r06 sets a core of 1,800.5 um at 53.0%. The north
macro row needs 2 x 784.48 = 1,569 um for ``chan_est`` and ``slot_snr`` side
by side, which leaves 231 um for the trunk gap and both core edges. The core
ring and the pad connections use the 1,945 - 1,800 = 145 um left inside the
pad ring, about 72 um on each side.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that set the reset values for 32 taps
(``Size the THRESHOLD, AGC_HIGH and AGC_LOW reset values for 32 taps``). The
core outline is fixed there at 1,800.5 um square (3.24 mm²), 53.0% utilization
with the SRAMs counted, and the die at 2,585 um square (6,682,225 um², 6.68
mm²) from the pad-order table. After the freeze an RTL change needs a reason
from a report, a review or a failing test, written in its commit message.

Floorplan
---------

The floorplan follows the data flow. Samples come in on the west, symbols are
transformed in the south band, estimated in the north band, and leave on the
east.

South band, the FFT
   A row along the south core edge holds ``ibuf0``, ``fft_a0`` and ``fft_a1``
   in orientation MX, pins up. A second row above it holds ``ibuf1``,
   ``fft_b0`` and ``fft_b1`` in R0, pins down. Every pin of the band faces
   the channel between the rows, which holds the butterfly datapath, its
   operand registers and the framer, with the input buffers at the west end
   near the framer. The rows are 236.8 + 2 x 416.64 = 1,070 um long. The
   channel is about 200 um wide (estimate), which places the FFT and framer
   (8,600 cells, about 0.13 mm²) at about 60% local density.

North band, the estimator
   A row along the north core edge holds ``chan_est`` west and ``slot_snr``
   east in R0, pins down, with the trunk gap between them under the
   ``core_clk`` pad. ``tone_map`` sits below the east half in MX, pins up,
   facing the row. The estimator (6,500 cells) fills the channel between them
   and the space below ``chan_est``, about 120 um wide (estimate).

West strip
   The ADC capture, sample FIFO, correlator and interpolator sit between the
   bands beside the AFE pads. The upper ``afe_data`` pads face the north band,
   so their nets enter the core below ``chan_est``. The 19.6 ns margin of the
   AFE inputs covers that detour.

East strip
   The carrier reader, packet builder, output FIFO and serializer sit beside
   the ``host_dout`` pads. The host input logic and the registers sit under
   the north host pads, east of the trunk.

Standard cells are kept out of the space between abutting macros and out of a
halo around each macro by placement blockages, because those channels carry
the macro pins' routing and the supply straps. The ``core_clk`` trunk runs
from its pad down through the gap between ``chan_est`` and ``slot_snr`` to the
core centre, then spreads as a balanced tree.

Spare cells
-----------

The base layers carry spare cells, so that a fault found after they are frozen
can be fixed by a metal-only ECO: a fix rewires spares that are already
placed, powered and tied, and the transistor layers stay as they are. The
spares are placed in clusters by a flow stage of their own, after global
placement and before detailed placement. They are not synthesized cells, so
the synthesis count stays 64,134.

Cluster contents
~~~~~~~~~~~~~~~~

Every cluster holds the same seventeen cells, chosen for the fixes that this
logic would need: a flag or a counter bit, the gating of an existing signal,
a choice between two values, and a compare.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Cell
     - Count
     - Use in a fix
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - A new register, scan flop with active-low reset like the design's own,
       so that it resets with its unit and can join a chain
   * - ``sg13g2_nand2_1``
     - 2
     - Two-input NAND
   * - ``sg13g2_nor2_1``
     - 2
     - Two-input NOR
   * - ``sg13g2_inv_1``
     - 2
     - Inversion of a flag or an enable
   * - ``sg13g2_a21oi_1``
     - 1
     - AND-OR-invert, a gated set or clear
   * - ``sg13g2_o21ai_1``
     - 1
     - OR-AND-invert, the dual
   * - ``sg13g2_mux2_1``
     - 1
     - Choice between two values
   * - ``sg13g2_xor2_1``
     - 1
     - Compare or toggle
   * - ``sg13g2_buf_4``
     - 1
     - Driver for an ECO wire of a few hundred micrometres
   * - ``sg13g2_tielo``
     - 4
     - The cluster's ties

The kit's 4x buffer drives 300 um of Metal3 with the pins of a few loads
(about 56 fF at the slow corner) with an output slew of about 0.11 ns by its
Liberty tables, far inside the limit. The cluster's
thirty-two inputs are all tied low, eight to a tie cell, which is the kit's
fanout limit. The flops' reset inputs are tied low too, so each spare flop is
held in reset at a known state, and their clock inputs are tied low, outside
every clock tree. Every output is left unconnected. The cells lie in three
rows of at most 24 um, so a cluster takes 24.00 x 11.34 um.

Placement
~~~~~~~~~

Cluster centres lie on a staggered grid of 250 um by 215 um, with every other
grid row shifted by 125 um. The grid's covering radius is about 144 um inside
it, but the grid starts a quarter pitch from the west edge and half a row
pitch from the south edge, so the core's north and east edges lie further
from it and clusters added for reach cover them. A grid point keeps its
cluster when a free site lies within 60 um of it. A site is free when it
lies on the rows, which are already cut under the SRAMs and their halos, off
the placement blockages between the FFT macros, outside a band 40 um wide
centred on the gap between ``chan_est`` and ``slot_snr`` from the north edge
down to the core centre, and 2 um clear of another cluster. The ``core_clk``
trunk's buffers and wires lie in that band, and the nearest cluster in r35
stands 16.6 um from the trunk wire.

Four clusters are added at the registers where a fix is likeliest, each at the
free site nearest the centre of its registers after global placement:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Cluster
     - Registers and reason
   * - Host link builder
     - ``u_host_tx.u_builder``, which writes each header, with the truncation
       bit of the packet before
   * - Host link truncation
     - ``u_host_tx.u_reader`` and the ``packet_open``, ``previous_truncated``
       and ``truncated`` flags, where release 1.4 reports a packet cut in its
       last 32 words (Release 1.4 revision)
   * - Estimator control
     - The pass counter, read and write steps, carrier clear and tone-map
       write of ``u_estimator``, which order every SRAM access of the pass
   * - Framer
     - ``u_framer``, which counts the guard and the useful samples and starts
       each FFT

Global placement put the registers of the host link's builder and reader,
and those of the estimator's control, under the east end of ``chan_est``,
which they read, rather than in the east strip, and the framer's near the
core centre between the FFT band and ``tone_map``. Their clusters stand
there (r35).
Clusters are then added, one at a time at the free site nearest the place
that lies furthest from every cluster, until every place on the rows, sampled
every 10 um, lies within 144 um of a cluster centre. Rows are sampled rather
than cells, because detailed placement, the clock tree and the repairs add
cells where global placement left none. The spare check then holds every
standard cell of the final layout to 150 um, measured in a straight line from
the cell's centre to the cluster's centre. A route runs in Manhattan
distance, which can be up to 1.41 times that.

Budget
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Clusters
     - 76 (46 on the grid, 4 at units, 26 for reach)
   * - Cells
     - 1,292: 152 each of the flop, NAND, NOR and inverter, 76 each of the
       AND-OR-invert, OR-AND-invert, multiplexer, exclusive OR and buffer,
       and 304 ties
   * - Area
     - 19,857 um²
   * - Share of the standard-cell area
     - 1.70% of the 1,166,148 um² of the other standard cells in the final
       layout of r35 (1.96% of the cells after global placement)
   * - Share of the core
     - 0.61%
   * - Largest distance from a standard cell to a cluster centre
     - 143.6 um in the final layout of r35, against 150 um

Protection
~~~~~~~~~~

The combinational spares, the ties and the tie nets are marked dont_touch, so
that no repair removes, resizes or rebuffers them, and the tie fanout repair
of detailed placement leaves their ties alone. The spare flops are not marked,
because the clock tree builder stops on a dont_touch register (ODB-0370), but
each of their pins is on a kept tie net, so no repair reaches them. Every
spare is placed FIRM, so detailed placement, the clock tree and the ECO
legalize the other cells around it. The spare stage runs after the scan
chains are stitched, so no spare is in a chain.

Release 1.4 revision
--------------------

Release 1.4 changes only wires and vias of the release 1.3 layout. Its one
functional change is the truncation tracker's draining window (Host link unit,
Resets): five registers and a compare of the output FIFO's pointers, which
the revision builds from spare cells and from nets that the base already
computes. No cell of the base is added, removed, moved or resized.

The FIFO's full flag already compares the next write pointer with the
synchronized read pointer bit by bit. Its NOR4 sees three terms that are low
when bits 0 and 1, bit 2 and bit 3 are equal, and a NAND2 of the two top bits'
XOR2 outputs. The new empty compare takes those five nets, so the whole
compare costs three gates. The tracker's report takes ``running``, its
inverse, the clear term of ``packet_open`` (low on ``packet_end``) and the
input of the inverter that drives the ``truncated`` register, all found by
query from the tracker's registers.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Logic
     - Spare
     - Function
   * - ``low_equal``, ``top_equal``
     - NOR2, NOR2
     - Bits 0 to 2 equal, top bits equal
   * - ``not_drained``, ``drained``
     - NAND2, AOI21
     - ``wr_empty``; the AOI21 has both A inputs on one net and works as a
       NOR2, because the compare's cluster holds two NOR2 only
   * - ``drained_near``, ``drained_far``
     - two BUF4
     - Carry ``wr_empty`` about 900 um west to the tracker
   * - ``seen_first`` and ``drain_seen_0`` to ``drain_seen_3``
     - MUX2 and four flops
     - ``drain_seen[0]`` loads ``wr_empty`` while ``packet_draining`` is set,
       through the multiplexer whose A0 stays on its tie
   * - ``packet_draining``, ``held``, ``draining_next``
     - flop, NAND2, OAI21
     - Set by ``packet_end``, held while ``running`` and until
       ``drain_seen[3]``
   * - ``cut_n``, ``truncation``
     - NAND2, MUX2
     - The old report term passes while no draining packet is cut, and a tie
       low passes when one is; the report's inverter takes the multiplexer's
       output, so the ``truncated`` register's own net is not touched

Each spare is the nearest free one of its kind to its anchor, the FIFO's
compare or the tracker's ``packet_open`` register or an earlier spare, whose
connected pins are at least half open under other nets' Metal2. The
patch stage writes the list and each spare's furthest connection, and the
spare map marks the used spares. Each flop's clock pin joins a leaf of the
tracker's own ungated ``core_clk`` branch, and its reset pin a net of the
``core_rst_n`` tree from ``rst_n`` alone, each left with at most seven loads.
The scan pins stay on their ties, so the five flops are outside the scan
chains.

.. list-table:: Spares used by release 1.4 (r39), with each one's furthest connection
   :header-rows: 1
   :widths: 24 22 10 20 24

   * - Logic
     - Spare
     - Cluster
     - Furthest pin
     - Distance, Manhattan
   * - ``low_equal``
     - ``spare_c31_nor1``
     - 31
     - ``_100084_/A``
     - 136 um
   * - ``top_equal``
     - ``spare_c24_nor0``
     - 24
     - ``spare_c31_nand0/B``
     - 332 um
   * - ``not_drained``
     - ``spare_c31_nand0``
     - 31
     - ``spare_c24_nor0/Y``
     - 332 um
   * - ``drained``
     - ``spare_c31_aoi0``
     - 31
     - ``_100083_/X``
     - 142 um
   * - ``drained_near``
     - ``spare_c31_buf0``
     - 31
     - ``spare_c37_buf0/A``
     - 640 um
   * - ``packet_draining``
     - ``spare_c74_flop1``
     - 74
     - ``spare_c35_mux0/S``
     - 213 um
   * - ``seen_first``
     - ``spare_c35_mux0``
     - 35
     - ``spare_c37_buf0/X``
     - 558 um
   * - ``drain_seen_0``
     - ``spare_c35_flop1``
     - 35
     - ``RESET_B`` of a register on its reset net
     - 210 um
   * - ``drained_far``
     - ``spare_c37_buf0``
     - 37
     - ``spare_c31_buf0/X``
     - 640 um
   * - ``drain_seen_1``
     - ``spare_c74_flop0``
     - 74
     - ``spare_c35_flop1/Q``
     - 207 um
   * - ``drain_seen_2``
     - ``spare_c35_flop0``
     - 35
     - ``RESET_B`` of a register on its reset net
     - 331 um
   * - ``drain_seen_3``
     - ``spare_c48_flop1``
     - 48
     - ``RESET_B`` of a register on its reset net
     - 388 um
   * - ``held``
     - ``spare_c74_nand1``
     - 74
     - ``spare_c35_mux0/S``
     - 222 um
   * - ``draining_next``
     - ``spare_c35_oai0``
     - 35
     - ``spare_c74_nand1/Y``
     - 208 um
   * - ``cut_n``
     - ``spare_c74_nand0``
     - 74
     - ``spare_c35_mux0/S``
     - 226 um
   * - ``truncation``
     - ``spare_c28_mux0``
     - 28
     - ``_100166_/Y``
     - 222 um

The compare's cells lie within 150 um of the pins that they tap. ``wr_empty``
runs about 900 um from the compare to the tracker through two 4x buffers,
each driving 560 to 640 um of wire, and the NOR2 in cluster 24 drives 332 um.
The tracker's part spans clusters 74 and 35, about 150 um apart. For three of
the five flops the furthest connection is the reset net, whose buffers repair
placed as a chain (Integration guide, Metal-only ECO). The patch stage timed every new
path before routing, and every net of the new logic within the Liberty's
slew, load and fanout limits at the slow corner. Cluster 36, nearest to the
tracker after clusters 74 and 35, is left out, because its ties could not be
drawn again beside the held nets (run r38).

Clock gating
------------

Release 2.0 stops the clock of registers that have nothing to load. Release
1.4 drew 107.7 mW in the FFT window and 87.8 mW in the estimator window (run
r39). The power breakdown of that run (``runs/power``) splits it so:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Group
     - FFT window (mW)
     - Estimator window (mW)
   * - Ungated ``core_clk`` tree (1,465 cells)
     - 26.8
     - 26.8
   * - Subtrees of the six clock gates
     - 6.5
     - 3.7
   * - ``afe_clk`` and ``host_clk`` trees
     - 1.1
     - 1.1
   * - Registers (7,801)
     - 33.4
     - 28.9
   * - SRAMs
     - 16.8
     - 20.1
   * - Output pads (10 pF board load)
     - 11.3
     - 0.6
   * - Other logic
     - 12.0
     - 6.7

Release 2.0 must draw at most 86.1 mW in the FFT window and at most 74.6 mW
in the estimator window, 20% and 15% below release 1.4's 107.7 mW and
87.8 mW, at 120 MHz in the windows of the peak workload (Peak power, below).

Two things take the clock's share. Most registers are clocked every cycle
but load far less often, and the tree that clocks them was built of
``sg13g2_buf_16`` throughout (1,653 of them in r39, 32 mW). Release 2.0
therefore gates register groups in the RTL and builds its leaves of smaller
buffers (Clock tree with gates, below).

Rules
~~~~~

A group is a set of registers whose own load condition in the release 1.4
RTL is the same signal. The group is read from each register's enable, not
from what its unit is thought to be doing. The gate's enable must be true in
every cycle in which any register of the group loads in release 1.4. It may
be wider, and a register under a wider enable keeps its own load condition.

- Gates are placed on ``core_clk`` only. ``host_clk`` and ``afe_clk``
  registers stay ungated, because they run at 25 MHz, the saving is about
  1 mW, and the first flop of scan chain 15 (``host_clk``) has the least
  scan-in hold of the chip.
- Registers that serve another unit while their own unit is idle get their
  own enable or stay ungated. These are the carrier reader's ``chan_est``
  reads and staging, the pass-10 hand-over and the sample-offset sums in the
  estimator, the correlator's gain handshake, which must clock through an
  AFE soft reset with no sample strobe, and register reads, counters and
  interrupt bits in the registers unit.
- A two-stage multiplier, its operand register and both stages, share one
  gate enabled by the OR of their registered valids, or have none. No
  multiply path runs between separately built clock subtrees.
- The first two stages of every synchronizer, the FIFOs' pointer crossings,
  the reset synchronizers and every register whose clear or load must happen
  while its group is otherwise idle are never gated, unless the enable
  includes that clear.
- Each enable comes from a register or a short cone of registers, because
  the gate latches it while the clock is low and takes its clock earlier
  than its registers.
- Groups of fewer than about 16 registers keep their enable multiplexer.
- Every gate is a ``prx_clock_gate`` with ``scan_en`` on its test input, so
  every register shifts in scan mode and capture times the functional
  enables.

Gating plan
~~~~~~~~~~~

The tables below give every new gate by unit. Register counts are those of
the release 1.4 netlist. A saving is the group's release 1.4 register power
in the window plus 3 uW per register for its share of the tree, times the
share of the window in which the gate is closed. The figures are estimates
from r39's power tables, made before the tree was built of smaller leaves,
which lowers each register's tree share. The run figures are in the release
record.

Estimator
^^^^^^^^^

The estimator gets ten new gates. Each covers registers whose release 1.4
load condition is one signal, or a few signals that the enable covers, and
registers under a wider enable keep their own condition as a hold. No gate
depends on ``est_busy`` alone, because the carrier reader, the pass-10
hand-over and the sample-offset sums work while it is low. Savings use the
release 1.4 register power of the group plus 3 uW per register, times the
share of the window in which the gate is closed. In the FFT window no pass,
pass-10 carrier, correction, tone-map write or SNR clear occurs, so every new
gate is closed throughout. The unit testbench counts the edges of each gate
in three phases (gap, pass 10, pass) and requires the exact count.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 16 12 8 18

   * - Gate
     - Registers
     - Load condition (release 1.4)
     - Enable, from
     - Closed
     - Saving FFT / est (mW)
     - Edges in the unit testbench (exact)
   * - ``u_core.u_estimator.u_symbol_gate``
     - ``sym`` (22)
     - ``pass_request``
     - ``pass_request = fft_done & ~est_busy``, from ``u_fft.fft_done`` and
       ``est_busy``
     - FFT all cycles, est all but 1 of 1,200
     - 0.16 / 0.16
     - One per pass, in the cycle of ``fft_done`` (pass phase)
   * - ``u_core.u_estimator.u_header_gate``
     - ``header_info`` (27)
     - ``pass_start``
     - ``pass_start`` (register)
     - FFT all, est all but 1
     - 0.22 / 0.22
     - One per pass, the cycle after ``fft_done`` (pass)
   * - ``u_core.u_estimator.u_map_write_gate``
     - ``write_count`` (48), ``tone_map_wdata`` (5), ``tone_map_wmask`` (6)
     - ``tone_map_write``
     - ``tm_wr_req & tone_map_open & ~est_busy``, from
       ``u_host_rx.u_decoder.tm_wr_req``, ``tone_map_open``, ``est_busy``
       (wider by ``p10_issue`` and the slot check)
     - FFT all, est all
     - 0.48 / 0.48
     - One per cycle with ``tm_wr_req`` while the map is open outside the
       pass: the acknowledged writes in the gap, at most one per pass 10,
       none in the pass
   * - ``u_core.u_estimator.u_chan_write_gate``
     - ``chan_est_wdata`` (64)
     - ``write_step``
     - ``est_busy & pass_cycle[0]`` (the enable of ``u_odd_gate``), wider
       by five odd cycles per pass
     - FFT all, est 683 of 1,200 (57%)
     - 0.53 / 0.30
     - 517 per pass (pass), none elsewhere
   * - ``u_core.u_estimator.u_snr_data_gate``
     - ``slot_snr_wdata`` (10), ``slot_snr_wmask`` (7)
     - ``snr_write_step``, ``clear_step``
     - ``(est_busy & pass_cycle[0] & update_estimate) | snr_clear_busy``,
       from ``est_busy``, ``pass_cycle[0]``, ``sym`` and
       ``snr_clear_busy`` (three levels)
     - FFT all, est 683 of 1,200 (57%, an SNR symbol's pass)
     - 0.14 / 0.08
     - One per odd pass cycle of an SNR symbol and one per cycle of
       ``snr_clear_busy``, each cycle once (any phase)
   * - ``u_core.u_estimator.u_accumulate.u_sums_gate``
     - ``error_sum`` (36), ``gain_sum`` (42)
     - ``valid[7]``
     - ``valid[7]`` (register)
     - FFT all, est about 92% (the last pass-10 carriers reach the sums at
       the window's start)
     - 0.65 / 0.60
     - One per pass-10 carrier, 7 cycles after its hand-over: 512 per
       symbol over pass 10 and pass, none in the gap
   * - ``u_core.u_estimator.u_correction.u_tau_gate``
     - ``tau`` (24)
     - ``divide_done``
     - ``divide_done`` (register ``u_divider.done``)
     - FFT all, est all
     - 0.20 / 0.20
     - One per correction, 34 cycles after ``fft_done`` (pass)
   * - ``u_core.u_estimator.u_correction.u_offset_gate``
     - ``offset_symbol`` (8), ``offset_kick`` (24), ``offset_delta`` (24)
     - ``tau_valid``
     - ``tau_valid`` (register)
     - FFT all, est all
     - 0.46 / 0.46
     - One per correction, 35 cycles after ``fft_done`` (pass)
   * - ``u_core.u_estimator.u_correction.u_delta_gate``
     - ``delta_previous`` (24)
     - ``tau_valid``, clear on ``taken & sym.first_of_frame``
     - ``tau_valid | (taken & sym.first_of_frame)``, from ``tau_valid``,
       ``settle`` and ``sym`` (three levels)
     - FFT all, est all
     - 0.20 / 0.20
     - One per correction, and one 8 cycles after ``fft_done`` of a
       ``first_of_frame`` symbol (pass)
   * - ``u_core.u_estimator.u_correction.u_divider.u_divide_gate``
     - ``remainder`` (42), ``quotient`` (24), ``negative``, ``overflow``
     - ``start``, ``busy`` with ``step``
     - ``taken | busy``, from ``settle`` and ``busy``
     - FFT all, est all but 1
     - 0.56 / 0.56
     - One 8 cycles after each ``fft_done`` and 25 per division (pass)

The ten gates cover 439 registers and save about 3.6 mW in the FFT window
and 3.2 mW in the estimator window. With ``u_even_gate``, ``u_odd_gate`` and
``u_stage_gate`` (660 registers, unchanged), 1,099 of the 1,881 registers
have no clock in the FFT window. In the estimator window the pass registers
run as before, and the saving comes from the groups that load only on
symbol events, writes and corrections, with 57% of the cycles of
``chan_est_wdata``.

The products and the pass-10 pipeline of ``u_accumulate`` get their own
gates (next section). The following stay on ``core_clk`` without a gate:

* The carrier reader and the hand-over: ``chan_est_addr`` (9, loads on
  ``staged_grant`` and ``p10_accept`` with ``est_busy`` low), ``staged_tag``,
  ``staged_valid``, ``snr_tag``, ``snr_valid`` and ``p10_tag``, which load in
  every cycle.
* Other registers that load in every cycle: the pin enables,
  ``pass_start``, ``pass_done``, ``product_add``, ``tau_valid``,
  ``offset_valid`` and the divider's ``done``.
* Groups of fewer than 16 registers: the other memory addresses,
  ``pass_cycle`` with ``est_busy``, ``signs_state`` (reloads in every idle
  cycle), ``clear_carrier`` with ``snr_clear_busy``, ``tone_map_open``,
  ``restart``, ``settle``, and the divider's ``busy`` and ``step``.

The estimator has no synchronizer and no register on ``afe_clk`` or
``host_clk``.

Estimator products and pass-10 pipeline
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Two more gates cover the shared products and the pass-10 pipeline of the
sample-offset sums. In release 1.4 these 667 registers have no load
condition and take ``p10_out_data``, ``p10_out_carrier`` and the products in
every cycle, but their values are used only while a pass or a pass-10
carrier is in them. Under the rule for pipeline registers that are read only
under a registered valid, they hold their value while their valid chain is
empty, and these registers alone may differ from release 1.4 while idle.
Every register that reads them, and every output, equals release 1.4 in
every cycle. Each gate clocks the operand registers and both stages of its
multipliers, enabled by the OR of their registered valids, so every product
forms on one clock. Savings use the release 1.4 register power of the group
plus 3 uW per register, times the share of the window in which the gate is
closed, and the shares were counted on the enables in the workload run of
the chip testbench.

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 18 12 8 18

   * - Gate
     - Registers
     - Load condition (release 1.4)
     - Enable, from
     - Closed
     - Saving FFT / est (mW)
     - Edges in the unit testbench (exact)
   * - ``u_core.u_estimator.u_products_gate``
     - ``u_products``: ``first_a``, ``first_b``, ``second_a``,
       ``second_b``, ``third_a``, ``third_b`` (99) and the stages of
       ``u_first``, ``u_second``, ``u_third`` (252), 351 in all
     - None (every cycle)
     - ``est_busy | (|p10_tag[10:1]) | p10_out_valid | valid[1] | valid[2]``,
       from ``est_busy``, ``p10_tag``, ``u_fft.p10_out_valid`` and
       ``u_accumulate.valid`` (two levels)
     - FFT all 1,200 cycles, est 74 of 1,200 (6%)
     - 3.58 / 0.21
     - One per cycle of the pass and of ``fft_done`` (1,036 per pass), one
       per pass-10 cycle with a hand-over tag, an output or an output in the
       two cycles before, none in the gap
   * - ``u_core.u_estimator.u_accumulate.u_pipeline_gate``
     - ``carrier[1:5]`` (43), ``z_real``, ``z_imag`` (34), ``error`` (18),
       ``gain`` (16) and the stages of ``u_carrier_square``,
       ``u_carrier_error``, ``u_square_gain`` (205), 316 in all
     - None (every cycle)
     - ``p10_out_valid | (|valid[6:1])``, from ``u_fft.p10_out_valid`` and
       ``valid`` (two levels)
     - FFT all, est 1,104 of 1,200 (92%)
     - 3.28 / 2.68
     - One per cycle with a pass-10 output in it or in the six cycles
       before, 518 to 3,584 per pass-10 round, none in the gap

Together they save about 6.9 mW in the FFT window and 2.9 mW in the
estimator window. With the ten gates of the first step (3.6 and 3.2 mW) the
estimator saves about 10.4 mW and 6.1 mW, and 1,766 of its 1,881 registers
have no clock in the FFT window. The estimator window holds the last 89
pass-10 outputs, ``fft_done`` and a pass of 1,035 cycles, so the products
gate is open in all but the last 74 cycles and the pipeline gate in the
first 96.

The products in a pass cycle ``c`` are those of release 1.4 when the gate
was open in ``c - 3``, ``c - 2`` and ``c - 1``. The pass latches them from its
first cycle, so the enable must cover the three cycles before the pass.
These lie within the last hand-over, because ``fft_done`` comes at most two
cycles after the last pass-10 output (the FFT takes one), and the tags of
that carrier and its two stage valids keep the gate open from ten cycles
before the output to two cycles after it. ``p10_out_valid`` stands for
``p10_tag[11]``, which equals it.

Readers of the allowed registers, with the condition under which each one
takes the value:

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Registers
     - Valid chain
     - Readers and when they read
   * - ``u_products`` operands (``first_*``, ``second_*``, ``third_*``)
     - ``est_busy`` or ``p10_out_valid``
     - Only the first stages of ``u_first``, ``u_second`` and ``u_third``,
       on the same gate
   * - ``u_products`` stage 1 (``partial_low``, ``partial_high``)
     - ``est_busy`` or ``valid[1]``
     - Only the second stages, on the same gate
   * - ``u_first.product``, ``u_second.product`` (through
       ``product_combined``)
     - ``est_busy`` or ``valid[2]``
     - ``u_pass.y_re_d`` on ``even_clk`` (``est_busy & ~pass_cycle[0]``,
       pass cycles 0 to 1,034), ``chan_est_wdata`` through
       ``chan_est_word`` under ``write_step`` (odd pass cycles 11 to
       1,033), and ``u_accumulate.z_imag`` (allowed)
   * - ``u_first.product``, ``u_third.product`` (through
       ``product_real``)
     - ``valid[2]``
     - ``u_accumulate.z_real`` only (allowed)
   * - ``u_accumulate.carrier[1:5]``
     - ``p10_out_valid``, ``valid[1:4]``
     - The next carrier stage, ``u_carrier_square`` (``carrier[3]``) and
       ``u_carrier_error`` (``carrier[5]``), all allowed
   * - ``u_accumulate.z_real``, ``z_imag``
     - ``valid[3]``
     - ``error`` and ``gain`` only (allowed)
   * - ``u_accumulate.error``, ``gain``
     - ``valid[4]``
     - The first stages of ``u_carrier_error`` and ``u_square_gain``
       (allowed)
   * - ``u_carrier_square`` stages
     - ``valid[3:4]``
     - Its second stage, and ``u_square_gain`` from ``carrier_square``
       (allowed)
   * - ``u_carrier_error``, ``u_square_gain`` stages
     - ``valid[5:6]``
     - Their second stages, then ``error_sum`` and ``gain_sum`` only under
       ``valid[7]`` (``u_sums_gate``, and ``if (valid[7])`` in release 1.4)

No other register, output or port reads them. ``u_pass.y_re_d`` loads in
every even pass cycle, including cycles 0 to 8 and 1,034 that carry no
carrier. It still equals release 1.4, because the enable covers the whole
pass and the three cycles before it. It is therefore not on the allowed
list.

The following stay on ``core_clk`` without a gate in the two units:
``u_accumulate.valid`` (7, the valid chain that drives both enables, and it
must shift in zeros) and ``restart`` (1, loads on ``taken`` while the
pipeline is empty).

Front end
^^^^^^^^^

The correlator and the interpolator load at the sample rate, one
``core_clk`` cycle in 4.8, in both windows. A multiplier and its operand
registers sit on one gate that opens when an operand loads and for the two
cycles after it, while the product forms, so these gates close for 1.8
cycles in 4.8 at most. Every other group closes on its own load condition.
``u_sample_gate`` and ``u_buffer_gate`` keep their enables.
``u_sample_gate`` hands ``power_diff``, ``power_sum`` and the tree root to
``u_product_gate``, so it clocks 614 registers instead of 658.

Register counts are those of the release 1.4 netlist. The closed share is
measured in the unit benches at the chip's sample spacing, and the saving is
(register power + 3 uW per register) x closed share, from the release 1.4
sign-off tables. Both windows carry the same sample stream and neither
carries a correction, so the figures are the same in both. Every count that
the benches check is exact. The benches evaluate each gate's enable rule
before every rising edge and compare the result with the edges counted on
the gate's ``gclk``, phase by phase: reset, stream and drain for
``tb_interpolator``, and reset, stream, AFE reset or datapath reset, and
resume for ``tb_frontend_chain``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 8 8 22

   * - Gate (under ``u_core``)
     - Registers
     - Release 1.4 load condition
     - Enable, from
     - Closed
     - Saving, FFT / est. (mW)
     - Edges counted by the unit bench
   * - ``u_correlator.u_product_gate``
     - 199: ``u_power_mult`` and ``u_energy_mult`` stages (155), with their
       operand registers ``power_diff``, ``power_sum`` and
       ``u_tree.g_level[5].node`` (44, from ``u_sample_gate``)
     - Stages free-running, operands ``accept``
     - ``accept | product_valid[0] | product_valid[1]``. ``accept`` comes
       from ``read_wait`` and the FIFO's ``rd_empty``. ``product_valid`` is
       new, ``accept`` delayed by one and two cycles, set by the datapath
       reset
     - 38%, both windows
     - 0.34 / 0.34 (0.47 on the stages less 0.13 for the moved operands)
     - Three per accepted sample (its cycle and the two after), and every
       cycle of a datapath reset and the two after it
   * - ``u_correlator.u_search_gate``
     - 43: ``search_index``, ``best_index``, ``best_energy``
     - ``decide`` and a peak search or a hit, outside ``busy_fall``
     - ``decide`` = ``accept & (fill == DECISION_LAG)``
     - 79%
     - 0.28 / 0.28
     - One per accepted sample from the (L + 1)th after the datapath reset
       (L = 4, or 5 above 64 taps)
   * - ``u_interpolator.u_pending_gate``
     - 56: ``pending_symbol``, ``pending_kick``, ``pending_delta``
     - ``offset_valid``
     - ``offset_valid``, a register in ``u_estimator.u_correction``
     - 100%
     - 0.46 / 0.46
     - One per ``offset_valid`` cycle
   * - ``u_interpolator.u_fetch_gate``
     - 38: ``sample_m``, ``sample_0``, ``sample_1``
     - ``stage_valid[0]``, ``[1]``, ``[2]`` (three groups of 12 to 14)
     - ``stage_valid[0] | stage_valid[1] | stage_valid[2]``
     - 38%
     - 0.12 / 0.12
     - One per cycle with any of ``stage_valid[2:0]``
   * - ``u_interpolator.u_stage3_gate``
     - 30: ``sample_2``, ``f_index``, ``f_mu``
     - ``stage_valid[3]``
     - ``stage_valid[3]``
     - 79%
     - 0.19 / 0.19
     - One per cycle with ``stage_valid[3]``
   * - ``u_interpolator.u_stage4_gate``
     - 43: ``f_c1``, ``f_c2``, ``f_x0``, ``f_ovr``, ``f_start``
     - ``stage_valid[4]``
     - ``stage_valid[4]``
     - 79%
     - 0.27 / 0.27
     - One per cycle with ``stage_valid[4]``
   * - ``u_interpolator.u_horner1_gate``
     - 85: ``u_mult1`` stages (58), operands ``f_c3`` and ``f_mu12``
     - Stages free-running, ``f_mu12`` ``stage_valid[3]``, ``f_c3``
       ``stage_valid[4]``
     - ``stage_valid[3] | stage_valid[4] | product1_valid[0] |
       product1_valid[1]``. ``product1_valid`` is new, the operand loads
       delayed by one and two cycles, set by reset and not cleared by a
       replay
     - 17%
     - 0.12 / 0.12
     - One per cycle with ``stage_valid[3]`` or ``[4]`` in it or in either
       of the two cycles before, and every reset cycle and the two after
   * - ``u_interpolator.u_stage7_gate``
     - 45: ``a_c1``, ``a_x0``, ``a_ovr``, ``a_start``, ``a_index``, ``a_mu``
     - ``stage_valid[7]``
     - ``stage_valid[7]``
     - 79%
     - 0.28 / 0.28
     - One per cycle with ``stage_valid[7]``
   * - ``u_interpolator.u_horner2_gate``
     - 86: ``u_mult2`` stages (58), operands ``a_sum`` and ``a_mu12``
     - Stages free-running, operands ``stage_valid[7]``
     - ``stage_valid[7] | product2_valid[0] | product2_valid[1]``, as above
     - 38%
     - 0.27 / 0.27
     - As for ``u_horner1_gate``, on ``stage_valid[7]``
   * - ``u_interpolator.u_stage10_gate``
     - 32: ``b_x0``, ``b_ovr``, ``b_start``, ``b_index``, ``b_mu``
     - ``stage_valid[10]``
     - ``stage_valid[10]``
     - 79%
     - 0.20 / 0.20
     - One per cycle with ``stage_valid[10]``
   * - ``u_interpolator.u_horner3_gate``
     - 88: ``u_mult3`` stages (60), operands ``b_sum`` and ``b_mu12``
     - Stages free-running, operands ``stage_valid[10]``
     - ``stage_valid[10] | product3_valid[0] | product3_valid[1]``, as above
     - 38%
     - 0.27 / 0.27
     - As for ``u_horner1_gate``, on ``stage_valid[10]``
   * - ``u_interpolator.u_emit_gate``
     - 37: ``last_mu``, ``o_data``, ``o_ovr``
     - ``emit``
     - ``stage_valid[13]``
     - 79%
     - 0.24 / 0.24
     - One per cycle with ``stage_valid[13]`` (outputs and replays)
   * - ``u_interpolator.u_issue_gate``
     - 30: ``issue_index``, ``issue_mu``, ``kick_armed``
     - ``issue`` or ``replay``
     - ``(issue_gap == 0) | stage_valid[13]``
     - 60%
     - 0.15 / 0.15
     - One per cycle with ``issue_gap`` at 0 or ``stage_valid[13]``
   * - ``u_interpolator.u_replay_gate``
     - 48: ``delta``, ``kick_delta``
     - ``replay`` (``kick_delta`` only without ``fall_seen``)
     - ``stage_valid[13] & (fall_seen | boundary_seen)``
     - 100%, FFT window, nearly 100% in the estimator window (one symbol
       boundary per symbol)
     - 0.39 / 0.39
     - One per cycle with ``stage_valid[13]`` and ``fall_seen`` or
       ``boundary_seen``

The expected saving is 0.62 mW in the correlator and 2.97 mW in the
interpolator, 3.6 mW in each window. The 14 new gates and the 8 new valid
registers cost about 0.1 mW of it. ``f_mu12``, ``a_mu12`` and ``b_mu12`` no
longer share flip-flops with the top bits of ``f_mu``, ``a_mu`` and ``b_mu``,
which are on other gates, so the interpolator gains 33 flip-flops (917 in
unit synthesis, 875 before).

What stays ungated in the front end, and why:

- The correlator's gain register, the core side of the gain handshake
  (``gain_req``, ``gain_data``, ``gain_acked``, ``resend``, ``busy_q``)
  and the ``u_ack_sync`` synchronizer. They must clock through an AFE soft
  reset, when there is no sample strobe, and together they are only 21
  registers.
- ``threshold_reg`` (8), ``u_ratio_mult`` (16) and ``u_limit_mult`` (107).
  ``threshold_reg`` loads the ``THRESHOLD`` register in every cycle and
  has no valid. The ratio product is the limit multiplier's second operand,
  so all three would need one gate whose enable contains an 8-bit compare
  with the register bank's output. They stay on the free clock, which the
  multiplier rule allows. Gated like the product gate, they would save
  about 0.3 mW more.
- Small groups in the correlator: ``read_wait``, ``fill``, ``agc_phase``,
  ``armed_flag``, ``searching``, ``frame_active_q``, ``frame_detected``,
  ``tag_countdown``, ``tag_sent``, ``o_valid``, ``o_frame_start`` and the
  new ``product_valid``.
- The interpolator's ``stage_valid`` (shifts in every cycle), ``issue_gap``
  (counts), ``write_ptr`` (5), ``pending_valid``, ``frame_active_q``,
  ``fall_seen``, ``boundary_seen``, ``boundary_index`` (8), ``o_valid``,
  ``o_frame_start`` and the new ``product1_valid`` to ``product3_valid``.
- ``last_index`` (5) in the interpolator. Its reset value is all ones, and a
  simulator that starts with ``rst_n`` already low applies an asynchronous
  reset only at a clock edge. On ``u_emit_gate`` it would hold zero until
  the first output, and the lockstep comparison would fail.
- Everything on ``afe_clk`` (``prx_afe_capture``, the FIFO's write side)
  and the sample FIFO's pointer synchronizers.

FFT, framer and slot timer
^^^^^^^^^^^^^^^^^^^^^^^^^^

Each gate's enable holds the load condition of every register in its group
(the OR of the registers behind those conditions), so a load in release 1.4
always finds the gate open. Where the enable is wider than a register's own
condition, the register keeps its ``if``. Register counts are those of the
release 1.4 netlist, and savings use the sign-off tables of release 1.4 with
3 uW of clock tree per register.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 16 14 8 8 12

   * - Gate
     - Registers
     - Load condition in release 1.4
     - Enable, from
     - Closed
     - FFT window (mW)
     - Estimator window (mW)
     - Unit bench edges (exact)
   * - ``u_core.u_fft.u_info_gate``
     - 22: ``fft_info``
     - ``sym_ready``
     - ``sym_ready`` (framer register)
     - Every cycle but ``sym_ready``, 100% and 99.9%
     - 0.16
     - 0.16
     - One per ``sym_ready``, none while idle
   * - ``u_core.u_fft.u_sequence_gate``
     - 20: ``issue_active``, ``issue_index``, ``next_pending``,
       ``write_index``
     - ``sym_ready``, ``issue_fire``, ``start_next``, ``pass_draining``,
       ``stage_valid[7]``
     - ``sym_ready | issue_active | next_pending | stage_valid[7]``
       (registers)
     - While the FFT is idle, 0% in the FFT window and 72% in the estimator
       window
     - 0.00
     - 0.12
     - 5,211 per symbol, plus one per cycle with ``next_pending`` and one per
       pass-10 cycle without ``p10_grant``, less the pass-10 bubbles in the
       eight cycles before the last issue. None while idle
   * - ``u_core.u_fft.u_ibuf_data_gate``
     - 12: ``ibuf_write_data``
     - ``ib_wr_en``
     - ``ib_wr_en`` (framer register)
     - Between framer writes, 83%
     - 0.08
     - 0.08
     - One per framer write
   * - ``u_core.u_framer.u_sample_gate``
     - 60: ``guard_left``, ``useful_index``, ``useful_final``,
       ``symbol_index``, ``symbol_final``, ``ib_wr_addr``, ``ib_wr_data``,
       ``symbol_gain``, ``symbol_slot``
     - ``accepted``, ``useful``, ``starting``, ``symbol_end``, each implying
       ``s_valid``
     - ``s_valid`` (interpolator ``o_valid``)
     - Between samples, 79%
     - 0.38
     - 0.37
     - One per sample strobe, in and between frames
   * - ``u_core.u_framer.u_frame_gate``
     - 20: ``frame_guard``, ``frame_last_index``, ``frame_training_log2``
     - ``starting``
     - ``starting``, an AND of ``s_valid``, ``s_frame_start``,
       ``frame_active`` and ``afe_rst_busy`` (registers)
     - Always while a frame is active, 100%
     - 0.17
     - 0.17
     - One per frame start, none within frames
   * - ``u_core.u_framer.u_symbol_gate``
     - 27: ``sym_next_index``, ``finished_index``, ``finished_training``,
       ``finished_training_log2``, ``finished_gain``, ``finished_slot``
     - ``symbol_end``
     - ``s_valid & frame_active & useful_final & ~afe_rst_busy``
       (registers)
     - Every cycle but the last sample of a symbol, 100% and 99.9%
     - 0.21
     - 0.20
     - One per symbol end (``sym_boundary``), none between frames
   * - ``u_core.u_framer.u_info_gate``
     - 21: ``sym_info`` (22 bits, two merged)
     - ``count_last``
     - ``count_last`` (register)
     - Every cycle but one per symbol, 100% and 99.9%
     - 0.16
     - 0.15
     - One per ``sym_ready``

Together the gates should save about 1.15 mW in the FFT window and 1.25 mW
in the estimator window, less a few microwatts for the seven gate cells. The
FFT saves little in its own window because its counters run through passes 2
to 10. ``u_ibuf_data_gate`` has 12 registers, fewer than the usual 16, and is
kept because it stays closed 83% of the time in both windows.

These registers stay on the ungated clock:

- FFT datapath (978 registers) on the existing ``u_pipe_gate``, enabled by
  ``busy``. It holds the read request, twiddle path, butterfly and its four
  ``prx_mult`` multipliers with their operand registers (``diff_*``,
  ``twiddle_re``, ``twiddle_im``), the write rows, the write data and
  ``p10_out_carrier`` and ``p10_out_data``. The multipliers, their operands
  and both stages are all under this one gate, as the rule requires. These
  registers load in every busy cycle in release 1.4, so the gate cannot be
  narrowed.
- FFT pin registers (enables, write enables and addresses of the six
  memories), ``estimator_select``, ``read_valid``, ``stage_valid``,
  ``p10_out_valid``, ``final_write`` and ``fft_done``. They load in every
  cycle. The set B addresses and enables and ``estimator_select`` also carry
  the estimator's reads while the FFT is idle.
- ``busy`` and ``b_owned`` in the FFT, and ``frame_active`` and ``hit_count``
  (11 registers) in the framer, which are groups too small for a gate.
- Registers that reset to 1: ``issue_pass`` and ``write_pass`` (8) in the
  FFT, ``frame_guard_zero`` and ``guard_empty`` in the framer. In RTL
  simulation a register behind a closed gate takes its asynchronous reset
  only from a falling edge of ``rst_n``, and the chip testbench holds
  ``rst_n`` low from time zero, so these registers would keep 0 until their
  first load and differ from release 1.4 in the lockstep comparison. They
  keep their hold multiplexers, which costs about 0.05 mW in the estimator
  window.
- Framer settings (``guard_setting``, ``guard_setting_zero``,
  ``last_index_setting``, ``level_setting``), the impulse pipeline
  (``sample_*``, ``magnitude*``, ``count_last``) and ``ib_wr_en``,
  ``sym_boundary`` and ``sym_ready``. They load in every cycle.
- Slot timer ``elapsed`` and ``phase``, which count every cycle, and
  ``slot_count`` (3 registers).
- Slot timer ``mains_period``, ``first_seen`` and ``second_seen``. They load
  only on accepted zero crossings, but ``mains_period`` is the operand
  register of ``u_slot_mult``, whose two stages load in every cycle and have
  no valid bit. The multiplier rule then leaves the whole group ungated, so
  about 0.78 mW per window stays (0.20 mW for the period group and 0.58 mW
  for the multiplier).
- The ``zc_in`` synchronizer (``u_zc_sync``) and ``zc_previous``.

None of the three units has registers on ``host_clk`` or ``afe_clk``.

Host link and register block
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Seven gates are added, three in ``prx_host_tx`` and four in
``prx_registers``. The closed shares are the gates' measured edges in the
windows of the workload run (1,200 core cycles each) on the RTL. The saving
of each gate is (register power of its group in the window + 3 uW per
register) x closed share, from the release 1.4 sign-off tables. The figures
leave out the gate cells themselves and the one new register
(``u_registers.running``).

.. list-table::
   :header-rows: 1
   :widths: 16 10 16 16 12 8 8 14

   * - Gate (from ``u_core``)
     - Registers
     - Release 1.4 load condition
     - Enable, driven by
     - Closed, FFT / estimator window
     - Saving FFT, mW
     - Saving est., mW
     - Unit bench edges
   * - ``u_host_tx.u_reader.u_queue_gate``
     - ``queue`` (124)
     - ``queue_push`` (``staged_valid & accept & staged_data[31]``), each
       entry at ``queue_wr_ptr``
     - ``staged_valid & accept``: the estimator's ``staged_valid`` register
       and the reader's ``state``
     - 89.6% / 97.9% (open once per carrier read)
     - 0.79
     - 0.99
     - ``tb_host_link``: 512 per symbol read, exact in phases without a cut
       (phase 2: 3,072, phase 5: 1,024). With a cut, at least 512 per
       complete symbol and at most 512 per pass. 50 in the scan phase
   * - ``u_host_tx.u_builder.u_hold_gate``
     - ``hold`` (31)
     - ``take``
     - ``take``: from the builder's ``state``, ``hold_valid`` and
       ``hold_second``, the reader's ``queue_count``, ``u_out_fifo.wr_full``
       and the estimator's ``pass_start``
     - 89.6% / 98.2% (open once per active carrier)
     - 0.21
     - 0.25
     - ``tb_host_link``: one per active carrier, exact in phases without a
       cut (phase 2: 1,416, phase 5: 902). With a cut, at least the active
       carriers of the complete symbols and at most those of every symbol.
       50 in the scan phase
   * - ``u_host_tx.u_reply.u_data_gate``
     - ``data`` (64)
     - ``data[63:48]``: register reply to an empty slot, or ``snr_valid``
       while waiting. ``data[47:0]``: ``snr_valid`` while waiting
     - ``reg_reply_valid | snr_valid``: ``u_registers.reply_valid`` and the
       estimator's ``snr_valid`` register
     - 100% / 98.8% (host reads only, 14 in the estimator window)
     - 0.52
     - 0.52
     - ``tb_host_link``: one per cycle with ``reg_reply_valid`` or
       ``snr_valid``, exact (phase 1: 50). 50 in the scan phase
   * - ``u_registers.u_config_gate``
     - ``rx_enable`` to ``rotate_shift``, ``irq_enable`` (114)
     - ``wr_en`` to the register's address
     - ``wr_en | ~running``: the decoder's ``reg_wr_en`` register and the new
       ``running``
     - 100% / 100%
     - 0.94
     - 0.94
     - One per write, plus one per cycle with ``rst_n`` low and one after
       its release, exact. ``tb_host_link``: reset 49, phase 1: 17.
       ``tb_registers``: per 200 blocks. 50 in each scan check
   * - ``u_registers.u_trunc_count_gate``
     - ``trunc_count`` (16)
     - ``truncated & (trunc_count != 16'hFFFF)``
     - ``truncated | ~running``: ``u_host_tx.truncated`` and ``running``
     - 100% / 100%
     - 0.13
     - 0.13
     - One per ``truncated`` pulse plus the reset edges, exact
       (``tb_host_link`` phase 4: 3)
   * - ``u_registers.u_frame_count_gate``
     - ``frame_count`` (16)
     - ``frame_detected``
     - ``frame_detected | ~running``: the correlator's ``frame_detected``
       and ``running``
     - 100% / 100%
     - 0.13
     - 0.13
     - One per ``frame_detected`` cycle plus the reset edges, exact (only the
       reset edges in ``tb_host_link``)
   * - ``u_registers.u_reply_gate``
     - ``reply_addr``, ``reply_data`` (24)
     - ``rd_en``
     - ``rd_en | ~running``: the decoder's ``reg_rd_en`` and ``running``
     - 100% / 98.8% (14 reads in the estimator window)
     - 0.20
     - 0.20
     - One per read plus the reset edges, exact (``tb_host_link`` phase 1:
       43)

Together the seven gates save about 2.9 mW in the FFT window and 3.2 mW in
the estimator window. ``running`` is cleared by ``rst_n`` and set at every
edge after its release, so the register block's gates are open while
``rst_n`` is asserted and for one edge after. Without it, a simulation whose
``rst_n`` is low from time zero has no falling edge, and the gated
configuration registers keep their initial values instead of the reset
values (the chip bench's ``registers`` run fails that way).

The largest group of the link stays ungated. The 544 storage registers of
``u_host_tx.u_out_fifo`` load only on writes and take 2.31 mW in the FFT
window and 2.79 mW in the estimator window, but they sit in
``prx_async_fifo``, which also serves the sample FIFO and the host input
FIFO. A gate on the storage alone, enabled by the builder's activity and
``~wr_full``, would save about 3.1 mW and 4.2 mW more. It is left for a
later release, because the targets are met without a change to the shared
crossing.

The following stay ungated:

- ``u_host_tx``: the truncation tracker (nine registers on ``por_n``.
  ``running``, ``truncated`` and ``drain_seen`` load every cycle, and
  ``packet_open`` and ``packet_draining`` clear while ``running`` is 0), the
  control
  registers of the reader (21), the builder (6) and the reply slot (16),
  whose groups are all below 16 registers or load every idle cycle
  (``index``, ``reply_drop``), and the write side of ``u_out_fifo``
  (pointers and ``wr_full`` load every cycle, and ``u_rd_ptr_sync`` is a
  pointer crossing).
- ``u_host_tx`` on ``host_clk``: the serializer and the read side of
  ``u_out_fifo``. All of ``u_host_rx``.
- ``u_registers``: ``drop_count`` (loads its saturating sum every cycle and
  has no enable in release 1.4), ``irq_status`` and ``irq`` (every cycle),
  ``reply_valid`` (every cycle), the three soft reset counters with their
  pulse registers (three groups of 8, each counting through its own pulse),
  the SNR clear registers (3) and ``running``.

Clock tree with gates
~~~~~~~~~~~~~~~~~~~~~

Each clock gate is the root of its own subtree. Before the tree is built,
the gate is placed at the centroid of its registers, so that the subtree
starts in the middle of its loads. The tree builder then builds the
``core_clk`` tree below the trunk's tap and one subtree below each gate.

The leaves are ``sg13g2_buf_4``. A leaf drives at most eight registers
within 60 um, and the slew pass after timing repair upsizes any leaf whose
registers see more than 0.18 ns at the slow corner. The tree builder's dummy
loads are left out, because the balancing below delays whole branches with
buffers and the dummy loads took 2.5 mW in release 1.4.

Each gate's clock pin is driven by an ``sg13g2_buf_16``, because the tree
builder clusters gate clock pins with registers and can leave a gate on a
leaf buffer at the end of a long wire. A large gated branch also has more
buffer levels below its gate than the ungated registers, and the gate adds
its own delay. While the latest branch is a gate's and leads every other
branch by more than the balance tolerance (0.08 ns), that gate's clock pin
moves one level up the ``core_clk`` tree, at most three times in all and
never onto the trunk. No single gated branch then sets the balance target
of the whole tree.

The branches are balanced at the slow corner after the tree is built. An
ungated branch and an SRAM are delayed to the latest register branch, as in
release 1.4. A gated branch is delayed to the mean arrival of the registers
outside it that launch into it or capture from it, found by tracing the
timing graph from its registers' data and output pins. Branch means alone
can hide the skew that a path across a gate's boundary sees: release 1.4's
worst path ran from the ungated ``product_add`` into ``u_pass.y_re_d``
behind the odd gate with 0.41 ns of skew, while the branch means agreed to
0.08 ns.

The skew across each gate's boundary is written after the tree
(``7_cts_gate_boundaries.csv``) and on the routed chip with the sign-off
extraction at the slow and fast corners (``make gate-skew``). Each row gives
the gate's registers and their neighbours, the minimum, mean and maximum
arrival of each, and the difference of the means.

Checks
~~~~~~

Release 2.0 must load every register in every cycle in which release 1.4
loads it. Release 2.0's own equivalence check cannot show that, because a
too narrow enable is in its RTL and its netlist alike. Three checks cover
it.

- ``make release-1-4-rtl`` runs the sign-off command's RTL comparison with
  release 1.4's RTL, taken from its commit into the build folder, against
  release 2.0's synthesized netlist. Every register's next state, clock and
  reset is compared from matching states.
- ``make lockstep`` runs release 1.4's RTL beside release 2.0's on every
  chip bench case and every unit case, with ``scan_en`` at 0, and compares
  every register of both after each core clock edge. It covers what the
  comparison cannot decide, and the allowed differences are listed with
  their reasons in ``tests/lockstep``.
- Each unit bench counts every new gate's clock edges in each phase of its
  run and compares them with the count that the tables above give. A gate
  that never closes is invisible to function, and this count finds it.

The locked chip bench runs unchanged on the RTL and in gate simulation of
the final netlist, and the scan shift simulation passes through every chain
with the gates in it. Release 1.4's five registers of the truncation fix are
ordinary registers of the chains in release 2.0.

Power grid
----------

A core ring of TopMetal1 and TopMetal2 runs between the core and the pad ring.
Its two conductors are 14 um wide and 5 um apart, the kit's recommended space
beside a TopMetal2 line wider than 5 um (``TM2.bR``).
Each of the twelve core supply pads (two VDD and two VSS on the north and
south, one of each on the west and east) joins the ring with a TopMetal2
connection sized for its current. The bond pads and the ``VDD`` pads join
their own TopMetal1 and TopMetal2 pins with cuts of their own, so the grid
adds no TopVia2 where those pins lie over each other. An array laid over the
cells' cuts would merge with them into shapes that break ``TV2.a`` and
``TV2.b``. TopMetal2 straps, 8 um wide at a 100 um
pitch, cross the core east to west; over the FFT band a second set halves
that pitch, because the four working-set macros and the butterfly draw most
of the current there while the macros block Metal1 to Metal4. TopMetal1
straps, 4 um wide at a 50 um pitch (a VDD and a VSS strap every 50 um),
cross it north to south. Metal1 rails of 0.44 um feed the standard-cell rows,
and each joins every TopMetal1 strap of its net through a via stack, so that
a rail carries the cells of at most 25 um of row on either side of a stack.
The rails end at the core's edge and do not join the ring. The ring feeds the
grid only through the straps, so no rail carries a pad's current.
Every SRAM has its supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) on Metal4
across its whole height. Metal5 straps cross those pins and join TopMetal1
above.

Peak power
~~~~~~~~~~

Peak power is the power of the busiest window of at least 1,100 core cycles
in the workload run, back-to-back frames of training symbols (Throughput
figure). Two windows are taken on symbol 4 of the second frame, and both must
meet the IR and EM limits.

- The estimator window covers the estimator pass of that symbol, a training
  symbol after the first of its frame, so the pass updates ``chan_est``,
  writes ``slot_snr`` and opens the SNR data gate. ``chan_est``,
  ``tone_map``, ``slot_snr`` and set B are busy throughout, and the
  correlator and interpolator run. The FFT works only 324 of its 1,100 cycles
  (pass 1 of the next symbol). The carrier reader is stopped, and the host
  reads registers through the pass, so the link carries the replies.
- The FFT window lies inside passes 2 to 10, while the host link drains the
  previous symbol. All four working-set macros and the butterfly are busy
  every cycle.

Over the whole run the FFT is busy 5,320 of 6,096 cycles, 87%. Judged only in
the estimator window, the FFT band's current would be understated about
threefold, which is why the FFT window is needed. The workload marks both
windows with FIGURE lines, and power, IR and EM use them.

From the macros' Liberty at the slow corner, a 512x32 read takes 29 pJ and a
write 35 pJ, a 512x64 read 56 pJ and a write 66 pJ. In the FFT window the four
working-set macros do two reads and two writes each cycle, 128 pJ or about
14 mA at 120 MHz and 1.08 V. In the estimator window the north band macros and
set B take about 165 pJ a cycle, about 18 mA. These are estimates of the SRAM
share only and show where the current concentrates.

IR drop
~~~~~~~

The static IR drop must stay within 2% of the supply per rail at 1.25 times
peak power. Static drop scales with current, and the limit at peak power is
2% / 1.25 = 1.6%, the figure in ``signoff/prx_chip.limits.toml``. At 1.08 V
that is 17.3 mV on VDD and 17.3 mV on VSS, in each of the two windows. The
whole budget belongs to ``prx_chip`` because the chip is one level.

Electromigration
~~~~~~~~~~~~~~~~

The derated limit is half the technology LEF's DC limit, which covers the
20-year life at 125 C. Every strap, via array and pad connection must stay
under 80% of the derated limit at 1.25 times the current of the peak window.
At peak current, then, every element must stay under
0.5 x 0.8 / 1.25 = 32% of the LEF figure.

.. list-table:: DC limits from the technology LEF
   :header-rows: 1
   :widths: 22 26 26 26

   * - Layer
     - LEF limit
     - 80% of half, at 1.25 x peak
     - Allowed at peak
   * - Metal1
     - 1 mA/um
     - 0.40 mA/um
     - 0.32 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 0.80 mA/um
     - 0.64 mA/um
   * - TopMetal1
     - 15 mA/um
     - 6.0 mA/um
     - 4.8 mA/um
   * - TopMetal2
     - 16 mA/um
     - 6.4 mA/um
     - 5.12 mA/um
   * - Via1 to Via4
     - 0.4 per cut
     - 0.16 per cut
     - 0.128 per cut
   * - TopVia1
     - 1.4 per cut
     - 0.56 per cut
     - 0.448 per cut
   * - TopVia2
     - 10 per cut
     - 4.0 per cut
     - 3.2 per cut

The LEF gives one ``DCCURRENTDENSITY`` value for each cut layer, and this
specification reads it as milliamperes per cut of the layer's standard size.
A Metal1 rail is 0.44 um wide and may carry at most 0.14 mA at peak, which
sets the TopMetal1 strap pitch. With the straps 100 um apart (8 um wide), a
row of clock buffers along ``fft_b0``'s top edge put 0.2 mA into one rail
segment beside a via stack in r17, 145% of the bound. Straps of half the
width at half the pitch halve the length of row that a stack feeds on each
side, with the same TopMetal1 metal and the same share of Metal2 and Metal4
tracks under via stacks (8 um in every 50 um). In r22 that cleared the
FFT band (VDD at most 75%), but the VSS rail ends between the east ring and
the last strap, beside the east VSS pad, reached 119%: the shorter end
segment carries part of the pad's feed into the grid. In r23 the rails stop
at the core's edge, so the ring feeds the grid through the straps alone, and
every element stays under 75% of the bound in both windows (a VDD Metal1 rail
in the FFT band at 74%, VSS at most 69%).

Project checks
--------------

The sign-off command measures timing, port budgets, power, IR, DRC and LVS.
The project's own scripts measure the rest.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - What it measures
   * - Clock insertion
     - ``core_clk`` insertion from its pad to every register clock pin at the
       slow corner, at most 3.5 ns
   * - Trunk width
     - Every routed net of the ``core_clk`` trunk from the pad to the last
       buffer level has at least twice its layer's minimum width
   * - Supply EM
     - Current of every strap, via array and pad connection at 1.25 times the
       current of each peak window, against 80% of half the LEF limit
   * - Floorplan and scan
     - Utilization of 53% within the flow's tolerance, keep-outs, pin sides,
       macro orientations, signal routing on Metal1 to Metal5 only, sixteen
       chains that stay in one clock domain
   * - Scan shift
     - A pattern shifted through each of the sixteen chains on the netlist
       comes out unchanged
   * - Reset states
     - A four-state simulation (Icarus) in which no control output is
       unknown after reset
   * - Spare cells
     - Every planned spare is placed, of its planned cell, with every input
       on a tie net of its own cluster and every output unconnected, none in
       a scan chain or a clock tree, and every standard cell within 150 um of
       a cluster centre

Because the chip is one level, its sign-off timing is already flat and no
separate flat timing check is needed. Results are added to the run records as the runs
give them.
