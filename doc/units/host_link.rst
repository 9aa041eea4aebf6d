Host link
=========

The host link has two units. ``prx_host_tx`` turns each finished symbol and
each register or SNR read into a packet and sends it on ``host_dout``.
``prx_host_rx`` collects the host's nibble packets from ``host_din`` and
turns them into register writes and reads, tone-map writes and SNR reads.
Both units cross between ``core_clk`` and ``host_clk`` through
``prx_async_fifo``. The packet formats, the command set and what the host
sees are given in the Interface document (Host link output, Host link input),
and this page describes how the units produce that behaviour.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Module
     - Clock
     - Function
   * - ``prx_host_tx_reader``
     - ``core_clk``
     - Reads the staged words of carriers 0 to 511 and queues the active ones
   * - ``prx_host_tx_reply``
     - ``core_clk``
     - Pending reply slot, fetches the SNR word of an SNR read
   * - ``prx_host_tx_builder``
     - ``core_clk``
     - Orders replies and symbol packets and pushes their words
   * - ``prx_async_fifo`` (``u_out_fifo``)
     - both
     - 32 words of 17 bits, ``{frame_start, data[15:0]}``
   * - ``prx_host_tx_serializer``
     - ``host_clk``
     - Pops one word per cycle and drives the output pins from registers
   * - ``prx_host_rx_deserializer``
     - ``host_clk``
     - Pad registers, nibble shift register and count
   * - ``prx_async_fifo`` (``u_in_fifo``)
     - both
     - 16 packets of 32 bits, ``{count[3:0], nibbles[27:0]}``
   * - ``prx_host_rx_decoder``
     - ``core_clk``
     - Decodes one packet at a time and drives the core's requests

Ports
-----

``prx_host_tx`` uses ``core_rst_n`` and ``host_rst_n``, which the link and
datapath soft resets and ``rst_n`` assert together, ``fifo_rst_n`` for the
output FIFO's write side, which the same soft resets assert 33 core cycles
into their pulse (Specification, Reset domains), ``por_n`` from ``rst_n``
alone for its truncation tracker, and ``host_pin_rst_n`` from ``rst_n`` alone
for the serializer's output registers. ``prx_host_rx`` uses ``core_rst_n``
and ``host_rst_n`` from ``rst_n`` alone. Every port except the host pins is
synchronous to ``core_clk``. Inside ``prx_host_tx``, the tracker reads the
``wr_ptr_next`` and ``wr_read_ptr`` outputs of ``u_out_fifo`` as
``fifo_wr_ptr`` and ``fifo_read_ptr``. Every instance of ``prx_async_fifo``
leaves ``wr_empty`` open.

.. list-table:: ``prx_host_tx``
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Bits
     - Function
   * - ``est_busy``
     - in
     - 1
     - The estimator pass is running. Holds ``staged_req`` and ``snr_req``
   * - ``pass_start``, ``pass_done``
     - in
     - 1, 1
     - Pulses at the start and end of the estimator pass
   * - ``header_info``
     - in
     - 28
     - Symbol description, valid from ``pass_done`` to the next
       ``pass_start``
   * - ``staged_req``, ``staged_carrier``
     - out
     - 1, 9
     - Read of one staged word
   * - ``staged_grant``
     - in
     - 1
     - The read is taken in this cycle
   * - ``staged_valid``, ``staged_data``
     - in
     - 1, 32
     - Staged word ``{active, erasure, Yr[14:0], Yi[14:0]}``, in request
       order
   * - ``reg_reply_valid``, ``reg_reply_addr``, ``reg_reply_data``
     - in
     - 1, 8, 16
     - Register read result
   * - ``snr_read_req``, ``snr_read_carrier``
     - in
     - 1, 9
     - SNR read from the decoder
   * - ``snr_req``, ``snr_carrier``, ``snr_grant``
     - out, out, in
     - 1, 9, 1
     - Read of one ``slot_snr`` word
   * - ``snr_valid``, ``snr_data``
     - in
     - 1, 64
     - The ``slot_snr`` word
   * - ``reply_drop``
     - out
     - 1
     - Pulse for a reply that found the slot taken
   * - ``truncated``
     - out
     - 1
     - Pulse for a symbol packet cut by ``pass_start`` or by a link or
       datapath reset
   * - ``host_dout``, ``host_dout_valid``, ``host_frame_start``
     - out
     - 16, 1, 1
     - Output pins, launched by ``host_clk``

.. list-table:: ``prx_host_rx``
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Bits
     - Function
   * - ``host_din``, ``host_din_valid``
     - in
     - 4, 1
     - Input pins, sampled by ``host_clk``
   * - ``reg_wr_en``, ``reg_wr_addr``, ``reg_wr_data``
     - out
     - 1, 8, 16
     - Register write pulse
   * - ``reg_rd_en``, ``reg_rd_addr``
     - out
     - 1, 8
     - Register read pulse
   * - ``tm_wr_req``, ``tm_wr_slot``, ``tm_wr_carrier``, ``tm_wr_entry``
     - out
     - 1, 3, 9, 8
     - Tone-map write, held with its fields until ``tm_wr_ack``
   * - ``tm_wr_ack``
     - in
     - 1
     - The estimator has taken the tone-map write
   * - ``snr_read_req``, ``snr_read_carrier``
     - out
     - 1, 9
     - SNR read pulse
   * - ``rx_drop``
     - out
     - 1
     - Pulse for each dropped input packet

Output side
-----------

Carrier reader
~~~~~~~~~~~~~~

``pass_done`` arms the reader. It waits until every read of an earlier,
truncated symbol has returned, then requests carriers 0 to 511 in order. It
keeps the reads in flight and the words in its queue at four or fewer, and
requests only while ``est_busy`` is low. Each returned word with the active
bit set goes into the four-entry queue as ``{erasure, Yr, Yi}``, and inactive
words are discarded at once. With the latency of 3 cycles, the reader issues
one read per cycle while the builder keeps up, so a symbol with few active
carriers is read in a little over 512 cycles. With a full output FIFO the
queue fills and the requests stop, and no word is lost.

Packet builder
~~~~~~~~~~~~~~

The builder sends a pending reply first and the symbol packet after it. When
both are waiting, for example an SNR read that arrived during the pass and
could only be fetched once the pass ended, the builder waits for the reply's
data rather than starting the symbol. A reply that arrives while a symbol
packet is being built waits for the end of that packet.

A symbol packet starts with header word 0 two cycles after ``pass_done``,
when the FIFO has room. The header words are built from ``header_info`` and
the truncation flag, which the tracker holds (see Resets) and clears when
word 0 is pushed. Then the
builder takes the active carriers from the queue. It pushes the first word
of a carrier, ``{erasure, Yr}``, as soon as the carrier is held. The second
word, ``{last, Yi}``, is pushed when the next active carrier arrives (last
= 0) or when all 512 carriers have been read and the queue is empty (last
= 1). This one carrier of look-ahead costs no throughput: the builder pushes
one word per cycle whenever the FIFO has room. The symbol's impulse flag is
ORed into the erasure bit of every carrier.

Truncation
~~~~~~~~~~

A symbol packet is open from ``pass_done`` until its last word is pushed.
If ``pass_start`` arrives while it is open, the builder pushes no symbol word
in that cycle and closes the packet. The queue and the carrier in hand are
cleared, the reader stops, and reads still in flight are discarded when they
return. ``truncated`` pulses in the next cycle and the truncation flag is set
for the next header. Words already in the output FIFO still go out. If the
packet had not yet pushed its header, nothing of that symbol is sent. A reply
being pushed when ``pass_start`` arrives is finished normally.

Replies
~~~~~~~

The reply slot holds one reply. ``reg_reply_valid`` loads the register
address and data. ``snr_read_req`` loads the carrier and raises ``snr_req``,
which waits for the end of a pass, and the slot becomes ready when
``snr_valid`` returns the word. The slot is freed when the builder pushes the
reply's last word. A reply request that finds the slot taken pulses
``reply_drop`` in the next cycle. If ``reg_reply_valid`` and ``snr_read_req``
arrive together, the register reply takes the slot and the SNR read is
dropped. The decoder never issues them in the same cycle.

Serializer
~~~~~~~~~~

The serializer pops a word in every ``host_clk`` cycle in which the FIFO is
not empty and registers it onto ``host_dout``, ``host_dout_valid`` and
``host_frame_start``. A cycle without a word drives all three to 0. A word
pushed by the builder reaches the pins after the FIFO's crossing, two
``host_clk`` synchronizer stages and the output register. A stopped
``host_clk`` fills the FIFO and stops the builder. The output registers are
asynchronously reset only by ``host_pin_rst_n`` (``u_rx_host_reset``, from
``rst_n`` alone). The link reset clears them at the next ``host_clk`` edge,
so the pins change only at an edge of their clock.

Input side
----------

Deserializer
~~~~~~~~~~~~

``host_din`` and ``host_din_valid`` are registered at the pads, and a second
register holds the previous valid. Both valid registers reset to 1, so a
valid that is already high when ``host_rst_n`` is released starts no packet.
A packet starts on a rising edge of the registered valid. The first nibble
clears the shift register, each further nibble shifts in at bit 0, and the
count stops at 8. When the valid falls, the entry ``{count, nibbles}`` is
written to the input FIFO in the same cycle. The last nibble is in bits 3:0,
so a packet of n nibbles occupies bits 4n-1:0 with its command on top. If
the FIFO is full, the packet is dropped and a toggle register changes state.
The toggle crosses to ``core_clk`` through ``prx_sync`` and its edge becomes
an ``rx_drop`` pulse.

Decoder
~~~~~~~

The decoder acts on the head of the input FIFO when the FIFO is not empty,
no pop is pending and no tone-map write is held. It decodes the command by
the count, registers the fields and raises one of the pulses in the next
cycle. It pops the entry one cycle later from a register, which keeps the
decode out of the FIFO's pointer logic, so it acts at most once every two
cycles. The FIFO registers its read data, so the decode starts from a
flip-flop. A register reply and an SNR read therefore never reach the reply slot
in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Entry
     - Action
     - Fields (entry bits)
   * - count 7, command 1
     - ``reg_wr_en``
     - address 23:16, data 15:0
   * - count 3, command 2
     - ``reg_rd_en``
     - address 7:0
   * - count 7, command 3, slot 5 or less
     - ``tm_wr_req`` until ``tm_wr_ack``
     - slot 22:20, carrier {16, 15:8}, entry 7:0
   * - count 4, command 4
     - ``snr_read_req``
     - carrier {8, 7:0}
   * - anything else
     - ``rx_drop``
     -

A tone-map write stays at the head of the FIFO until ``tm_wr_ack``, and the
entry is popped in the cycle after the acknowledge, from the same register as
every other pop, so that the estimator's acknowledge stays out of the FIFO's
read path. Every later packet waits behind it,
so the input FIFO is the queue for writes held during FFT pass 10 and the
estimator pass. A deserializer drop that meets a decoder drop in the same
cycle is delayed by one cycle, so every drop gives its own ``rx_drop`` pulse.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - From, to
     - Cycles
   * - ``pass_done`` to the push of header word 0, link idle
     - 2 core
   * - ``pass_start`` to ``truncated``
     - 1 core
   * - Start of a link reset that cuts a packet to ``truncated``
     - 1 core
   * - Pop of the last word in the output FIFO to the last edge at which the
       tracker reports a reset (c1 + 6, see Resets)
     - 7 core edges, 8 after a metastable capture
   * - Reply request with the slot taken to ``reply_drop``
     - 1 core
   * - ``staged_grant`` to the next ``staged_req`` with queue room
     - 1 core
   * - Decoder action to the next action
     - 2 core or more
   * - Fall of ``host_din_valid`` at the pins to the FIFO write
     - 2 host
   * - Deserializer drop to ``rx_drop``
     - 3 to 4 core

Resets
------

The link and datapath soft resets clear the reader, the reply slot, the
builder, the output FIFO and the serializer. Reads still in flight from
before the reset have long returned when it ends, because the reset lasts 64
core cycles. A reply in the slot is lost without a ``reply_drop`` pulse. The
deserializer, the input FIFO and the decoder are reset by ``rst_n`` only.

A small tracker in ``prx_host_tx`` reports a symbol packet that a link or
datapath soft reset cuts. Both resets assert ``core_rst_n`` of
``prx_host_tx``, and the tracker sees it through ``running``, a register that
``core_rst_n`` clears and that is 1 otherwise, so that no reset net is read
as data. The tracker itself is reset by ``por_n``, never by the reset it
watches. ``rst_n`` clears it with the rest of the chip, so nothing is reported
after a pin reset.

The tracker follows a packet from the push of header word 0 until the
synchronized read pointer reaches the FIFO's write pointer after the packet's
last word, whatever follows the packet in the FIFO. A packet cut by
``pass_start`` clears ``packet_open`` and was counted by the cut, so a later
reset finds neither register set and reports it no second time.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Register
     - Behaviour
   * - ``running``
     - Cleared while ``core_rst_n`` is asserted, 1 from the first edge after
       its release
   * - ``packet_open``
     - Set when the builder pushes header word 0, cleared when it pushes the
       packet's last word, when the packet ends without carriers, at a
       truncation by ``pass_start`` and while ``running`` is 0
   * - ``packet_draining``
     - Set at ``packet_end``, cleared by ``drain_seen[3]`` and while
       ``running`` is 0
   * - ``packet_end_ptr``
     - The output FIFO's Gray write pointer after the packet's last word,
       loaded at ``packet_end``
   * - ``drain_seen[3:0]``
     - Shift register loaded with ``packet_draining & packet_read``, where
       ``packet_read`` is true while the synchronized read pointer equals
       ``packet_end_ptr``
   * - ``previous_truncated``
     - Bit 10 of the next header. Set by a truncation by ``pass_start`` or
       by a reset that finds ``packet_open`` or ``packet_draining`` set
       (``reset_cut``), cleared when header word 0 is pushed
   * - ``truncated``
     - Registered pulse for either kind of truncation

A reset that finds ``packet_open`` or ``packet_draining`` set gives one
``truncated`` pulse in the cycle after it starts. ``prx_registers`` counts
it in ``TRUNC_COUNT`` and sets ``IRQ_STATUS`` bit 3, and bit 10 of the next
header is set.

The end of the packet is judged on the core side. The serializer pops the
last word at ``host_clk`` edge k and drives it on ``host_dout`` until edge
k + 1, where the host samples it. A reset that reaches the serializer before
k clears ``host_dout`` at k in place of the pop, and the host loses the
word. A reset that reaches it after k clears ``host_dout`` at k + 1, once
the host has sampled the word. The core side learns
of the pop only through the read pointer's two-stage synchronizer. Let c1 be
the first ``core_clk`` edge that captures the changed pointer, one edge later
if that capture goes metastable. ``rd_ptr_gray_sync`` shows the pointer after
c1 + 1, ``packet_read`` is then true, ``drain_seen[0]`` loads at c1 + 2,
``drain_seen[3]`` at c1 + 5, and ``packet_draining`` clears at c1 + 6.
Words written behind the packet, a reply or the next symbol packet, do not
move that end, since the compare is with the packet's own last pointer.

.. list-table::
   :header-rows: 1
   :widths: 36 28 36

   * - Edge at which the tracker first samples ``running`` low
     - Host receives
     - Report
   * - Up to c1 + 6, with the reset at the serializer before k
     - The packet up to the word before the last
     - One ``truncated`` pulse and bit 10 of the next header
   * - Up to c1 + 6, with the reset at the serializer after k
     - The whole packet
     - One ``truncated`` pulse and bit 10 of the next header
   * - From c1 + 7
     - The whole packet
     - None

Since c1 comes after k, a packet counted whole had its reset asserted at least
6 core cycles (50 ns) after the pop, so the host has sampled the last word
at k + 1 before the serializer clears. A reset between k and c1 + 6 is reported
as a cut although the host has the whole packet. This errs on the safe side,
since the host then drops one whole symbol.

A symbol that is waiting for its header (``symbol_pending``) is dropped
without a report, because none of its words reached the link. Header word 1
carries the symbol index, so the host sees the gap.

Clock gating
------------

Three groups of data registers in ``prx_host_tx`` run on their own gated
``core_clk``. Each gate is a ``prx_clock_gate`` with the unit's ``scan_en``
on its test input, so every gated register shifts in scan mode. A group is
the set of registers that share one load condition in release 1.4, and the
gate's enable is true in every cycle in which a register of the group loads.
Where an enable is wider than a register's own load condition, the register
keeps that condition as a hold.

.. list-table::
   :header-rows: 1
   :widths: 26 18 26 30

   * - Gate
     - Registers
     - Load condition
     - Enable
   * - ``u_reader.u_queue_gate``
     - ``queue`` (124)
     - ``queue_push``, each entry at ``queue_wr_ptr``
     - ``staged_valid & accept``
   * - ``u_builder.u_hold_gate``
     - ``hold`` (31)
     - ``take``
     - ``take``
   * - ``u_reply.u_data_gate``
     - ``data`` (64)
     - A register reply to an empty slot, or ``snr_valid`` while waiting
     - ``reg_reply_valid | snr_valid``

Each enable is a short cone of registers, because the gate latches it while
the clock is low and its clock arrives ahead of the registers' clocks. The
queue enable leaves out the active bit, which comes straight from the
``chan_est`` macro, so every returned word of the symbol being read opens the
gate. The longest enable is ``take``, four gate levels from ``pass_start``,
``state`` and ``queue_count``, about 0.8 ns at the slow corner without
wires.

In the workload run the queue and hold gates open once per active carrier,
125 of the 1,200 cycles of the FFT window, while the link drains the previous
symbol. In the estimator window the reader has finished, and they open in 25
and 22 cycles. The reply data gate opens only on host reads. It stays closed
in the FFT window and opens in 14 cycles of the estimator window, one for each
register read that the workload makes during the pass.

The following registers stay on ``core_clk``:

- The truncation tracker. ``running``, ``truncated`` and ``drain_seen``
  load in every cycle, ``packet_open`` and ``packet_draining`` must clear
  while ``running`` is 0, and ``previous_truncated`` is a single register.
- The control registers of the reader, the builder and the reply slot. Each
  of their groups is smaller than 16 registers, and ``index`` and
  ``reply_drop`` load in every idle cycle.
- The write side of ``u_out_fifo``. Its pointers and ``wr_full`` load in
  every cycle, and ``u_rd_ptr_sync`` is a synchronizer. The 544 storage
  registers load only on writes, but they sit in the shared
  ``prx_async_fifo``, which has no gate.

The serializer and the read side of ``u_out_fifo`` run on ``host_clk`` and
are never gated, and neither is any register of ``prx_host_rx``.

Verification
------------

``tests/unit/host_link/run.sh`` regenerates the vectors with
``model/prx_model/link.py``, checks that they match ``tests/cases/host_link_*``,
and runs ``tb_host_link`` in Verilator at the real clock ratio (8.333 ns and
40 ns). The testbench connects ``prx_host_tx``, ``prx_host_rx`` and
``prx_registers`` as ``prx_core`` does, with its reset synchronizers, and
models the estimator side: staged words with a latency of 2 or 3 cycles and
random denied grants, SNR words, and tone-map acknowledges that are held
during a pass. It checks:

- 111 configuration packets, including malformed ones and a valid high at
  reset release, against the model's decoder actions and replies
- 16 symbol packets word by word against the model, with all, some, one or
  no carriers active
- truncation with ``host_clk`` stopped, by ``pass_start`` in the middle of a
  packet, and of a symbol whose header never left
- a register reply held behind a symbol packet, a dropped second read, and an
  SNR reply sent ahead of the packet of the pass that delayed it
- a full input FIFO behind a held tone-map write, with the drop and the
  order of the 15 packets behind it
- a link soft reset through ``SOFT_RESET`` during a packet, its 64-cycle
  pulse and ``irq``, with the cut counted in ``TRUNC_COUNT`` and
  ``IRQ_STATUS`` bit 3, bit 10 set in the next header, and a pending reply
  dropped without a count in ``DROP_COUNT``
- a datapath soft reset during a packet, reported in the same way
- a truncation by ``pass_start`` whose flag is still waiting for its header
  when a link reset arrives: the flag reaches the next header and the
  truncation is counted once
- link and datapath soft resets near the end of a packet, 7 of each, with
  ``SOFT_RESET`` written straight into ``prx_registers`` at a chosen
  ``core_clk`` edge: while the word 32, 16, 2 or 1 from the end is on
  ``host_dout`` (the last two with the last word still in the FIFO and
  popped), sampled by the tracker at c1 + 6 and at c1 + 7, and while a
  register reply queued behind the packet starts on ``host_dout``. The bench
  finds c1 by watching ``u_rd_ptr_sync`` inside ``u_out_fifo``.
- two link resets during a reply to a read of ``ID`` issued straight to
  ``prx_registers``, timed so that the reply's first word is written at
  c1 + 2, which is reported, and at c1 + 3, which is not. The bench predicts
  c1 from the pop one ``host_clk`` cycle ahead and checks the edges it got.
  These 16 cases check the words received, the ``truncated`` pulses, bit 10
  of the next header and ``IRQ_STATUS`` against ``reset_near_end`` of the
  model, whose expected results are in
  ``tests/cases/host_link_reset_tail.exp``
- the counters read back over the link
- the clock edges of every gate in ``prx_host_tx`` and ``prx_registers`` in
  each phase, and 50 edges on each gate while ``scan_en`` is held high on an
  idle link

The edge counts are exact where the phase cuts no symbol. The queue gate
then takes 512 edges for each symbol read, and the hold gate one edge for
each active carrier. In a phase with a cut, the queue gate must take between
512 edges for each complete symbol and 512 for each pass, and the hold gate
between the active carriers of the complete symbols and those of every
symbol. The reply data gate takes one edge for
each cycle with ``reg_reply_valid`` or ``snr_valid``. The register block's
gates are counted as described in Registers, Clock gating. The plusarg
``+gate_miscount=<gate>`` adds one to every expected count of the named gate
(for example ``u_reader.u_queue_gate``), and the run must then fail.

The same testbench is built a second time with the tracker reset by the link
reset instead of ``por_n``, and that run must fail.

``tests/unit/host_link/mutants.sh`` runs the testbench on 12 mutants of the
tracker and of the FIFO's ``wr_ptr_next`` and ``wr_empty``, each in a copy of
the RTL, and fails when a mutant's verdict differs from the one it lists or a
copy cannot be run. The Verification document lists the mutants.

``tests/unit/host_link/synth.sh`` maps the three units and both FIFO sizes
at the slow corner with the flow's ABC script and times them with OpenSTA
without wires. It fails on negative slack.
