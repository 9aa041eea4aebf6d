Interface
=========

Okahandja-PRX takes real 12-bit samples from the analog front end (AFE) at
25 MS/s, finds frames, recovers the sample clock, transforms each OFDM symbol
and sends every active carrier, rotated by the conjugate of its channel
estimate, to the host modem processor. This page gives what you see at the
pins, the packets on the host link and the registers. The datapath arithmetic
is in the unit pages under ``doc/units``.

Pins
----

Every pin goes through a pad of the kit's I/O library. Outputs use
``sg13g2_IOPadOut16mA`` because each drives a 10 pF board load.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 120 MHz (8.333 ns)
   * - ``afe_clk``
     - in
     -
     - Sample clock forwarded by the AFE, 25 MHz
   * - ``afe_data[11:0]``
     - in
     - ``afe_clk``
     - Sample, two's complement
   * - ``afe_ovr``
     - in
     - ``afe_clk``
     - AFE overrange flag for the same sample
   * - ``afe_gain[4:0]``
     - out
     - ``afe_clk``
     - AFE gain step, 0 to 31
   * - ``afe_rx_en``
     - out
     - ``afe_clk``
     - Receive enable (transmit/receive switch)
   * - ``host_clk``
     - in
     -
     - Host link clock, 25 MHz, from the host
   * - ``host_din[3:0]``
     - in
     - ``host_clk``
     - Configuration packets, one nibble a cycle
   * - ``host_din_valid``
     - in
     - ``host_clk``
     - Qualifies ``host_din``; a packet starts on its rising edge
   * - ``host_dout[15:0]``
     - out
     - ``host_clk``
     - Output words
   * - ``host_dout_valid``
     - out
     - ``host_clk``
     - Qualifies ``host_dout``
   * - ``host_frame_start``
     - out
     - ``host_clk``
     - Marks the first word of every packet
   * - ``zc_in``
     - in
     - async
     - Mains zero-crossing, rising edge once a period
   * - ``irq``
     - out
     - ``core_clk``
     - Interrupt, high while an enabled status bit is set
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low
   * - ``test_mode``
     - in
     - static
     - 1 for scan test
   * - ``scan_en``
     - in
     - static
     - Scan shift enable in test mode

``afe_data`` and ``afe_ovr`` are sampled on the rising edge of ``afe_clk``,
and ``afe_gain`` and ``afe_rx_en`` change on it. The host link pins are
sampled and launched on the rising edge of ``host_clk``. In functional mode
``test_mode`` and ``scan_en`` must be held low.

Port timing
~~~~~~~~~~~

The budgets count from the clock at its pad, so the clock's insertion delay
inside the chip is part of the chip's share.

.. list-table::
   :header-rows: 1

   * - Pins
     - Outside the chip (min, max)
     - Load
   * - ``host_din*``, ``host_din_valid``
     - input delay 0 ns, 26 ns
     - driven by a ``sg13g2_buf_4`` equivalent
   * - ``host_dout*``, ``host_dout_valid``, ``host_frame_start``
     - output delay 0 ns, 26 ns
     - 10 pF
   * - ``afe_data*``, ``afe_ovr``
     - input delay 2 ns, 18 ns
     - driven by a ``sg13g2_buf_4`` equivalent
   * - ``afe_gain*``, ``afe_rx_en``
     - output delay 0 ns, 16 ns
     - 10 pF

In scan shift all of these pins are budgeted at 0 ns and 20 ns against a
50 ns tester clock.

AFE interface
-------------

The AFE side registers every sample at the pads. A first-order loop removes
the DC offset, and the sample goes into a 16-word FIFO towards the core
clock. Samples are written only while ``afe_rx_en`` is high.

``afe_gain`` and ``afe_rx_en`` come from registers in the ``afe_clk``
domain. The core sends a new value with a request and acknowledge handshake,
so both pins change together on one ``afe_clk`` edge, at most eight
``afe_clk`` cycles after the core decides the change. With automatic gain
control off, the pins follow the ``GAIN`` register and the ``RX_ENABLE``
bit. With it on, the gain changes only between frames, one step every
``CORR_TAPS`` samples, so a frame is received at one gain.

Every symbol packet reports the gain that the AFE side had acknowledged when
the symbol's first useful sample reached the framer, about 27 samples after it
was captured.

Preamble and training signs
---------------------------

A frame starts with a preamble whose sample ``k`` is the preamble amplitude
times ``p_k``, for ``k`` from 0 to ``CORR_TAPS - 1`` (32 in this chip).
``p_k`` is +1 where bit 6 of a 7-bit register is 1 and -1 otherwise. The
register starts at all ones and shifts left after each ``k``, with bit 6 XOR
bit 5 entering bit 0 (x^7 + x^6 + 1), so ``p_0`` to ``p_15`` are
``+++++++------+--``.

Carrier ``k`` of a training symbol carries ``T_k`` times the training
amplitude. ``T_k`` is +1 where bit 8 of a 9-bit register is 1 and -1
otherwise. The register starts at all ones and shifts left after each
carrier, with bit 8 XOR bit 4 entering bit 0 (x^9 + x^5 + 1), so ``T_0`` to
``T_15`` are ``+++++++++-----++``.

Host link output
----------------

The chip sends one 16-bit word per ``host_clk`` cycle in which
``host_dout_valid`` is high. ``host_frame_start`` is high with the first word
of a packet. A packet can have cycles without ``host_dout_valid`` inside it,
and you must count only valid words. Packets never interleave.

The first word gives the packet type in bits 15:14.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Length in words
   * - 00
     - Symbol
     - 2 + 2 per active carrier
   * - 01
     - Register reply
     - 2
   * - 10
     - SNR reply
     - 5

Symbol packet
~~~~~~~~~~~~~

Every received symbol leaves as one symbol packet, in the order the symbols
were received. Its two header words are followed by two words for each
carrier that is active in the tone map of the symbol's slot, in increasing
carrier order (carriers 0 to 511).

.. list-table:: Header word 0 (``host_frame_start`` high)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:14
     - 00
   * - 13
     - First symbol of a receive frame
   * - 12
     - Training symbol
   * - 11
     - Symbol erasure (impulse hit); every carrier of the symbol is then
       flagged as erased
   * - 10
     - The previous symbol packet was truncated
   * - 9:7
     - Mains slot, 0 to 5
   * - 6:2
     - AFE gain
   * - 1:0
     - 00

.. list-table:: Header word 1
   :header-rows: 1

   * - Bits
     - Field
   * - 15:8
     - Write count of the slot's tone map when the symbol was processed
   * - 7:0
     - Symbol number within the frame, 0 for the first

.. list-table:: Carrier words
   :header-rows: 1

   * - Word
     - Bits 15
     - Bits 14:0
   * - first
     - Erasure flag of the carrier
     - In-phase part of the rotated carrier, two's complement
   * - second
     - 1 on the last carrier of the packet
     - Quadrature part of the rotated carrier, two's complement

A packet without active carriers has only its header. A packet that was
truncated ends without a carrier marked last, and so does a packet without
active carriers. Bit 10 of the next symbol packet tells them apart: it is set
when at least one symbol packet since the previous header was truncated,
including a symbol cut before its header left, which is then missing. Each
truncation is counted in ``TRUNC_COUNT`` and sets ``IRQ_STATUS`` bit 3.

A link or datapath soft reset that cuts a symbol packet is reported like a
truncation. The cut is counted, and bit 10 of the first header after the
reset is set. Each symbol packet is counted once, however often it is cut,
and a reset that cuts the end of one packet and the start of the next counts
once. A bit 10 that is still waiting for its header when the reset arrives is
kept as well. The reset starts at the ``core_clk`` edge at which the register
block takes the ``SOFT_RESET`` write, and it clears the link pins at a later
``host_clk`` edge (see Resets). You receive every word launched before that
edge whole. The chip follows a symbol packet from the time its header word 0
enters the 32-word output FIFO until the 6th ``core_clk`` edge after the
``host_clk`` edge that launches its last word onto ``host_dout``, whatever
follows it in the FIFO. The chip cannot see when you sample that word, so the
boundary is counted in ``core_clk`` edges, and the packet is reported as cut
whenever you may have missed a word:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - The soft reset starts
     - You receive
     - Report
   * - More than 88 ns before the launch of the last word
     - The packet without the words launched from the edge at which the pins
       clear
     - One truncation
   * - After that, up to the 6th ``core_clk`` edge after the launch
     - The whole packet
     - One truncation
   * - At the 7th edge or later
     - The whole packet
     - None

The 6th ``core_clk`` edge comes 1.7 to 10 ns after the ``host_clk`` edge at
which you sample the word. When the read pointer's synchronizer goes
metastable the window ends one edge later, at the 7th, and when the link
reset's synchronizer resolves late the first row ends 128 ns before the
launch. In the second row you drop one whole symbol that you had in fact
received.

A packet that an estimator pass has cut was counted then, and a reset while
its remaining words drain adds nothing for it. Bit 10 of the next header is
set all the same.

A symbol whose header word 0 had not yet entered the FIFO when the reset
arrives is dropped without a report, because none of its words reached the
link. Header word 1 of the next packet carries its symbol number, so you see
the gap. ``rst_n`` clears the record of an open packet with the rest of the
chip, and nothing is reported after a pin reset.

Reply packets
~~~~~~~~~~~~~

A register read is answered by the word ``{01, 000000, address[7:0]}``
followed by the register's value. An SNR read of carrier ``k`` is answered by
``{10, 00000, k[8:0]}`` followed by the carrier's 64-bit ``slot_snr`` word,
most significant word first. Slot ``s`` holds its 10-bit accumulator in bits
``10s+9:10s``, and bits 63:60 are zero.

A reply is sent when the link is between packets. If a symbol packet is being
sent, the reply follows it and comes before the next symbol packet.

Host link input
---------------

The host sends configuration packets nibble by nibble, most significant
nibble first, one nibble per ``host_clk`` cycle while ``host_din_valid`` is
high. A packet starts only on a rising edge of ``host_din_valid`` and ends
when it falls. The first nibble is the command.

.. list-table::
   :header-rows: 1

   * - Command
     - Nibbles after the command
     - Length
   * - 1, register write
     - address (2), data (4)
     - 7
   * - 2, register read
     - address (2)
     - 3
   * - 3, tone-map write
     - slot (1), carrier bit 8 (1), carrier bits 7:0 (2), entry (2)
     - 7
   * - 4, SNR read
     - carrier bit 8 (1), carrier bits 7:0 (2)
     - 4

The chip drops a packet with another command or another length, and a
tone-map write to a slot above 5, and counts each drop in ``DROP_COUNT``.
Only bit 0 of the carrier bit 8 nibble is used, and its other bits are
ignored.

Packet starts must be at least 16 ``host_clk`` cycles apart. The input FIFO
holds 16 packets. Tone-map writes are held from the start of FFT pass 10 to
the end of the estimator pass, about 351 ``host_clk`` cycles, and every packet
behind a held write waits in the FIFO. Space tone-map writes that follow one
another at least 24 ``host_clk`` cycles apart, so that the FIFO absorbs the
hold. A packet that finds the FIFO full is dropped and counted. Only one
read may be outstanding: a read that arrives while a reply is still pending
is dropped and counted, so wait for the reply before the next read.

Tone map
~~~~~~~~

The tone map holds, for every carrier and each of the six mains slots, one
byte. Bit 7 marks the carrier active, and bits 3:0 give its loading, which
the chip stores for the host and does not use. Bits 6:4 must be zero.
Every tone-map write increments that slot's 8-bit write count, which symbol
headers report.

Registers
---------

Registers are 16 bits wide at 8-bit addresses. Reads of unused addresses
return 0, and writes to them or to read-only registers are ignored. Bits
outside a register's fields read as 0 and ignore writes, and ``SNR_CLEAR``
reads as 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5052
     -
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000
     - 0 ``RX_ENABLE``, 1 ``AGC_ENABLE``, 2 ``OFFSET_ENABLE`` (sample-offset
       loop), 3 ``ERASURE_ENABLE`` (carrier erasures)
   * - 0x02
     - ``SOFT_RESET``
     - W, R
     - 0x0000
     - write 1 to start: 0 AFE domain, 1 host link output, 2 core datapath.
       Reads give the same bits as busy flags.
   * - 0x03
     - ``GAIN``
     - RW
     - 0x0010
     - 4:0 gain while automatic gain control is off
   * - 0x04
     - ``THRESHOLD``
     - RW
     - 0x0080
     - 7:0 detection threshold, in 1/256 of a perfect correlation
   * - 0x05
     - ``AGC_HIGH``
     - RW
     - 0x2000
     - window power above which the gain steps down
   * - 0x06
     - ``AGC_LOW``
     - RW
     - 0x0200
     - window power below which the gain steps up
   * - 0x07
     - ``FRAME``
     - RW
     - 0x0208
     - 7:0 symbols per frame (0 acts as 1), 9:8 log2 of the training
       symbols
   * - 0x08
     - ``GUARD``
     - RW
     - 0x0108
     - 9:0 guard length in samples, 246 to 1,023
   * - 0x09
     - ``DC_SHIFT``
     - RW
     - 0x000A
     - 3:0 DC loop shift, 0 turns DC removal off
   * - 0x0A
     - ``IMPULSE_LEVEL``
     - RW
     - 0x07FF
     - 11:0 sample magnitude that counts as an impulse
   * - 0x0B
     - ``IMPULSE_COUNT``
     - RW
     - 0x0010
     - 9:0 impulse samples that erase a symbol, 0 turns it off
   * - 0x0C
     - ``OFFSET_GAIN``
     - RW
     - 0x00E1
     - 3:0 kick shift, 7:4 integral shift of the sample-offset loop
   * - 0x0D
     - ``IRQ_ENABLE``
     - RW
     - 0x0000
     - one enable per ``IRQ_STATUS`` bit
   * - 0x0E
     - ``IRQ_STATUS``
     - W1C
     - 0x0000
     - 0 AFE reset done, 1 link reset done, 2 datapath reset done,
       3 packet truncated, 4 input or reply dropped, 5 frame detected,
       6 SNR clear done
   * - 0x0F
     - ``ROTATE_SHIFT``
     - RW
     - 0x0004
     - 3:0 right shift of the rotated carriers before they are saturated
       to 15 bits
   * - 0x10
     - ``TRUNC_COUNT``
     - RO
     - 0
     - truncated symbol packets, saturating
   * - 0x11
     - ``DROP_COUNT``
     - RO
     - 0
     - dropped input packets and reads, saturating
   * - 0x12
     - ``FRAME_COUNT``
     - RO
     - 0
     - detected frames, wrapping
   * - 0x13
     - ``MAINS_PERIOD``
     - RO
     - 0
     - measured mains period in units of 64 core cycles
   * - 0x14
     - ``STEP_DELTA``
     - RO
     - 0
     - bits 23:8 of the interpolator's step correction
   * - 0x15
     - ``STATUS``
     - RO
     -
     - 2:0 current slot, 3 mains period valid, 4 frame active, 5 FFT busy,
       6 estimator pass, 7 SNR clear busy
   * - 0x16
     - ``SNR_CLEAR``
     - W
     -
     - write bit 0 to clear every ``slot_snr`` accumulator

Write configuration registers other than ``CONTROL``, ``GAIN`` and the
interrupt registers only while ``RX_ENABLE`` is low. ``DC_SHIFT`` is read
by the AFE clock domain without synchronization and must be changed only
while receive is off.
``ROTATE_SHIFT`` and ``ERASURE_ENABLE`` act from the next carrier of the
estimator pass, so a change while ``STATUS`` bit 6 is set splits that symbol
between the old and the new value.

Resets
------

``rst_n`` resets the whole chip. It asserts asynchronously and is released
in each clock domain through that domain's synchronizer. While it is low,
``afe_gain`` and ``afe_rx_en`` are 0, ``host_dout_valid`` and
``host_frame_start`` are 0 and ``irq`` is 0. Wait 8 ``host_clk`` cycles after
``rst_n`` rises before the first packet. A ``host_din_valid`` that is already
high when the reset ends does not start a packet.

``rst_n`` does not clear the SRAMs. They keep their contents through it,
except possibly a word that is being written when it arrives, and they come
up with unknown contents at power-up. After power-up you must therefore write
every carrier of every tone-map slot that you use, and write ``SNR_CLEAR``,
before you set ``RX_ENABLE``.

The ``SOFT_RESET`` register resets one part of the chip. Each bit starts a
pulse of 64 core cycles, and the busy flag stays high for 16 more cycles while
the domain's synchronizers release. The matching ``IRQ_STATUS`` bit is set
when the busy flag falls.

A soft reset reaches the ``afe_clk`` and ``host_clk`` registers through a
synchronizer, so ``afe_gain``, ``afe_rx_en``, ``host_dout``,
``host_dout_valid`` and ``host_frame_start`` change only at a rising edge of
their clock, in a reset as at any other time. The AFE and link pins clear at
an edge of their clock 88 to 128 ns after the register block takes the
write, or up to 168 ns when the synchronizer's first stage resolves one edge
late. Their domain stays in reset for 13 or 14 cycles of its clock (12 to 15
with a late first stage). If the clock of the part is stopped during the
reset, the domain is put in reset 33 core cycles (275 ns) after the write
without an edge, and it is released by the second edge of its clock after
the 64-cycle pulse ends. The pins then change at the first edge after the
clock runs again, and words that were in the output FIFO are never sent.
The register block and the input packet decoder are outside every soft
reset, so you can always reach the chip. Wait 32 ``host_clk`` cycles after
the last nibble of the write before you rely on the reset part again. A
write queued behind held tone-map writes takes effect only after them, so
count the wait from the end of the estimator pass in that case.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - What it does
   * - AFE domain
     - Clears the capture registers and the DC loop, and sets ``afe_gain``
       to 0 and ``afe_rx_en`` to 0. Empties the sample FIFO on both sides.
       The frame being received is abandoned and its incomplete symbol is
       dropped. Symbols already complete go on through the FFT, the
       estimator and the link. When the reset ends, the core sends the held
       gain and ``afe_rx_en`` again, and samples flow again once the AFE side
       has taken them. The correlator then searches for a new preamble.
   * - Host link output
     - Clears the carrier reader, the packet builder, the output FIFO and the
       serializer. ``host_dout_valid`` and ``host_frame_start`` are low while
       it lasts, and a packet whose last word has not been launched when the
       pins clear is cut. A symbol packet cut by the reset is counted in
       ``TRUNC_COUNT``, sets ``IRQ_STATUS`` bit 3 and sets bit 10 of the
       next header, unless an estimator pass has already cut it (see Symbol
       packet). A reply that has not been launched whole by then is cut or
       dropped and is not counted in ``DROP_COUNT``, because you asked for
       the reset. The next packet starts with the next symbol that the
       estimator finishes. The input side and the registers are untouched.
   * - Core datapath
     - Clears the correlator, interpolator, framer, FFT and estimator, the
       sample FIFO and the link output as above. The frame and every symbol in
       flight are dropped. The SRAM contents (tone map, channel estimates,
       SNR accumulators) are kept, and the tone-map write counts return to 0.
       ``afe_gain`` and ``afe_rx_en`` keep their values, and automatic gain
       control keeps its gain. An SNR clear in progress stops, and
       ``IRQ_STATUS`` bit 6 is set when its busy flag falls. The words it had
       not reached keep their sums, so write ``SNR_CLEAR`` again.

No port accepts a transfer while the logic behind it is in reset. Samples
are not written while ``afe_rx_en`` is low, and the deserializer ignores
``host_din`` while ``rst_n`` holds it in reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Estimator pass and carrier reader on ``chan_est``
     - The pass wins every cycle. The reader waits until the pass ends. If a
       pass starts before the reader has finished the previous symbol's
       packet, that packet ends early and is counted as truncated.
   * - FFT pass 10 and carrier reader on ``chan_est``
     - The reader wins, and pass 10 skips that cycle.
   * - Estimator pass and tone-map write on ``tone_map``
     - Writes are held from the start of FFT pass 10 to the end of the
       estimator pass, so every symbol uses exactly one map and its header
       reports that map's write count. Held writes wait in the input FIFO in
       order.
   * - Estimator pass and SNR read or SNR clear on ``slot_snr``
     - The pass wins. The read reply or the clear continues after it.
   * - Symbol packet and reply on the output link
     - A reply waits for the end of the current packet and goes out before
       the next symbol packet.
   * - Two register accesses
     - They take effect in the order their packets arrived.
   * - Full output FIFO or stopped ``host_clk``
     - The reader stops and no word is lost. If the next estimator pass
       starts first, the packet is truncated. When ``host_clk`` runs again,
       the words already in the FIFO are sent, then the next packet.
   * - Full input FIFO
     - The arriving packet is dropped and counted.
   * - Full sample FIFO
     - Does not occur while the core clock runs, because the core reads
       faster than the AFE writes. A sample that finds it full is lost.
   * - Soft reset during traffic
     - As in the reset table. Resets of several parts may be started together.

Test mode
---------

With ``test_mode`` high, ``rst_n`` drives every register's reset directly and
the synchronizers and soft resets are bypassed. The scan chains use
``afe_data[11:0]`` and ``host_din[3:0]`` as scan inputs and ``host_dout[15:0]``
as scan outputs while ``scan_en`` is high. All three clocks run at 20 MHz
from the tester during shift.
