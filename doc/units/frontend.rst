Front end
=========

The front end takes the AFE samples into the chip, finds each frame and
corrects the sample clock. ``prx_afe_capture`` registers the pads in the
``afe_clk`` domain, removes DC and writes every sample into the sample FIFO,
``prx_async_fifo``, which carries it into ``core_clk``. ``prx_correlator``
reads the FIFO, correlates against the preamble, tags the frame start in its
delayed output and steers the AFE gain. ``prx_interpolator`` resamples that
stream with a cubic interpolator whose step the estimator corrects at symbol
boundaries, and hands the result to the framer.

Samples are 12-bit two's complement at 25 MS/s, so one sample lasts 4.8
``core_clk`` cycles. Every multiplication uses ``prx_mult`` (two cycles) fed
from a register. The reference model, ``model/prx_model/frontend.py``, works
on sample streams only, and the cycle rules below say when the hardware
matches it exactly.

AFE capture
-----------

``prx_afe_capture`` runs on ``afe_clk`` and is reset by the AFE domain reset
(``rst_n``). ``afe_gain`` and ``afe_rx_en`` are asynchronously reset only by
the pin reset (``pin_rst_n``, from ``u_afe_pin_reset``), and the AFE domain
reset clears them at the next ``afe_clk`` edge, so the pins change only at
an edge of their clock.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Bits
     - Function
   * - ``afe_data``, ``afe_ovr``
     - in
     - 12, 1
     - Sample and overrange flag from the pads
   * - ``dc_shift``
     - in
     - 4
     - DC loop shift from the registers, 0 turns DC removal off
   * - ``gain_req``, ``gain_data``
     - in
     - 1, 6
     - Gain request toggle and its held data ``{rx_en, gain[4:0]}`` from the
       correlator
   * - ``gain_ack``
     - out
     - 1
     - Acknowledge register, back to the correlator
   * - ``afe_gain``, ``afe_rx_en``
     - out
     - 5, 1
     - Output registers to the AFE
   * - ``fifo_wr_en``, ``fifo_wr_data``, ``fifo_full``
     - out, out, in
     - 1, 13, 1
     - Sample FIFO write port, bit 12 of the word is the overrange flag

``afe_data`` and ``afe_ovr`` are registered at every edge. The DC estimate
``dc`` is a 24-bit signed accumulator with 12 fraction bits. With ``x`` the
registered sample, each edge computes

.. code-block:: text

   y  = sat12(x - (dc >>> 12))
   dc = sat24(dc + ((y <<< 12) >>> dc_shift))

where ``sat12`` and ``sat24`` clamp to the signed range and ``>>>`` is an
arithmetic (flooring) shift. With ``dc_shift = 0``, ``y = x`` and ``dc`` is
cleared. The loop runs at every edge, whether or not receive is enabled.
``dc_shift`` is a quasi-static crossing from ``core_clk``. It is registered
once in the ``afe_clk`` domain, without a synchronizer, and the loop uses that
copy, so a new value acts from the second edge after it arrives. You must
change it only while receive is off.

``{ovr, y}`` is registered and written into the FIFO at every edge while
``afe_rx_en`` is 1 and the FIFO is not full. A sample on the pads at edge c is
written at edge c + 2. The core reads faster than 25 MS/s, so the FIFO never
fills in operation.

The AFE side of the gain handshake passes ``gain_req`` through ``prx_sync``.
When the synchronized request differs from ``ack``, ``gain_data`` is loaded
into ``afe_rx_en`` and ``afe_gain`` and ``ack`` takes the request's value.
``gain_ack`` is ``ack``.

Sample FIFO
-----------

``prx_async_fifo #(WIDTH, ADDR_BITS)`` holds ``2**ADDR_BITS`` words in the flop
array ``storage``. The sample FIFO is ``WIDTH = 13``, ``ADDR_BITS = 4``, and
the host link uses the same module with other sizes.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``wr_clk``, ``wr_rst_n``
     - in
     - write
     - Write clock and write-side reset
   * - ``wr_en``, ``wr_data``
     - in
     - write
     - A word is stored at an edge with ``wr_en`` and not ``wr_full``
   * - ``wr_full``
     - out
     - write
     - Register, set when the next write would overrun the read pointer
   * - ``wr_empty``
     - out
     - write
     - Not registered: the next write pointer equals the synchronized read
       pointer, so every word written has been read and none is written in
       this cycle. Only the output FIFO of the host link uses it.
   * - ``rd_clk``, ``rd_rst_n``
     - in
     - read
     - Read clock and read-side reset
   * - ``rd_data``, ``rd_empty``
     - out
     - read
     - Head word, valid while ``rd_empty`` is 0 (show-ahead), and the empty
       register
   * - ``rd_en``
     - in
     - read
     - Pops the head word at an edge where ``rd_empty`` is 0

Each side keeps a binary pointer and its Gray code, ``wr_ptr_gray`` and
``rd_ptr_gray``, one bit wider than the address. Each Gray pointer crosses
through a two-stage ``prx_sync``. ``rd_empty`` and ``wr_full`` are registered
from the next Gray pointer compared with the synchronized one. ``rd_data`` is
``storage`` addressed by the read pointer, a crossing qualified by
``rd_empty``. Requests on an empty or full FIFO are ignored. The reset scheme
resets both sides together, and the FIFO comes out empty with ``wr_full`` at
0. ``storage`` has no reset.

Correlator
----------

``prx_correlator`` runs on ``core_clk``. The gain register and the core side
of the gain handshake are reset by ``por_n``, which ``prx_core`` drives from
the ``rst_n`` pin alone. Everything else is reset by the module's ``rst_n``,
the datapath reset.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Bits
     - Function
   * - ``scan_en``
     - in
     - 1
     - Test input of the clock gates
   * - ``fifo_rd_en``, ``fifo_rd_data``, ``fifo_empty``
     - out, in, in
     - 1, 13, 1
     - Sample FIFO read port
   * - ``rx_enable``, ``agc_enable``, ``manual_gain``
     - in
     - 1, 1, 5
     - Receive enable, AGC enable and the gain used without AGC
   * - ``threshold``
     - in
     - 8
     - Detection threshold, in units of 1/256 of a perfect match
   * - ``agc_high``, ``agc_low``
     - in
     - 16, 16
     - AGC limits on ``P >> 13``
   * - ``afe_rst_busy``
     - in
     - 1
     - The AFE domain is held in soft reset
   * - ``gain_req``, ``gain_data``, ``gain_ack``
     - out, out, in
     - 1, 6, 1
     - Core side of the gain handshake
   * - ``gain_acked``
     - out
     - 5
     - Gain of the last acknowledged request
   * - ``frame_active``
     - in
     - 1
     - From the framer
   * - ``o_valid``, ``o_data``, ``o_ovr``, ``o_frame_start``
     - out
     - 1, 12, 1, 1
     - Delayed sample stream to the interpolator, one sample per accepted
       input, ``o_frame_start`` only with ``o_valid``
   * - ``frame_detected``
     - out
     - 1
     - One-cycle pulse at the end of a peak search

Sample stream
~~~~~~~~~~~~~

``fifo_rd_en`` is ``!fifo_empty`` limited to one read every 4 cycles. The
spacing lets the multipliers, which run on the free clock, settle between
samples, and it gives the interpolator its input rate. An accepted read is
called sample n below (``x[n]`` is bits 11:0 of the word, bit 12 its
overrange flag), counted from 0 after the datapath reset. The sample window,
the delay line, the adder tree and the power register advance only on a new
sample (see Clock gating).

Accepting sample n outputs sample ``n - CORR_DELAY`` (24) in the next cycle
with ``o_valid``. The first 24 outputs after the datapath reset are zero
samples from the cleared delay line.

Correlation and power
~~~~~~~~~~~~~~~~~~~~~

With ``N = CORR_TAPS`` (32 to 128, set to 32) and the preamble signs ``p_k``
of the Interface (*Preamble and training signs*),

.. code-block:: text

   c[n] = sum over k = 0..N-1 of p_k * x[n-N+1+k]      (k = 0 is the oldest sample)
   P[n] = sum over k = 0..N-1 of x[n-k]**2

Samples before sample 0 count as zero. ``c`` comes from a full adder tree
over the window, registered after every second level and at the root, so it
takes ``ceil(ceil(log2 N) / 2)`` samples. ``P`` slides by
``(x_new - x_old) * (x_new + x_old)``, one ``prx_mult``. ``c**2``,
``threshold * N`` and ``threshold * N * P`` each take one more ``prx_mult``.

Every sample is examined at the decision edge, the accept of sample
``n + L``. The decision lag L depends on N.

.. list-table::
   :header-rows: 1

   * - ``CORR_TAPS``
     - Tree stages
     - Decision lag L
   * - 32 to 64
     - 3
     - 4
   * - 65 to 128
     - 4
     - 5

Detection
~~~~~~~~~

Detection is armed after the datapath reset. It acts only while
``rx_enable`` is 1 and ``frame_active`` is 0. The first armed sample n with

.. code-block:: text

   P[n] > 0  and  256 * c[n]**2 >= threshold * N * P[n]

opens a peak search over samples n to ``n + PEAK_WINDOW - 1`` (16 samples),
and detection is disarmed. The peak ``n_p`` is the sample with the largest
``c**2`` in the window, the first one on ties. ``frame_detected`` pulses in
the cycle after the decision edge of sample ``n + 15``, and the output of
sample ``n_p + 1`` (sent with the accept of sample ``n_p + 25``) carries
``o_frame_start``. For the tag to catch its sample, L must not exceed
``CORR_DELAY + 1 - PEAK_WINDOW = 9``, and it is at most 5 here.

On noise alone ``256 * c**2 / (N * P)`` averages ``256 / N``, so the rate of
false detections rises as N falls. At N = 32 a threshold of 64 passes about
0.5% of noise samples and 128 about 6 x 10^-5, the same rate as a threshold
of 64 at N = 64. The reset value of ``THRESHOLD`` is therefore 128 for the
built size of 32 taps, and a design built with another ``CORR_TAPS`` needs the
threshold scaled in proportion.

Detection is armed again when ``frame_active`` falls after the tag has left,
or when ``afe_rst_busy`` falls. A fall seen before the accept of sample a
arms detection from sample ``a - L`` on. A fall of ``afe_rst_busy`` also
drops an open peak search and a tag that has not left yet.

AFE gain loop
~~~~~~~~~~~~~

The gain register is 5 bits. While ``agc_enable`` is 0 it follows
``manual_gain``, and the wanted gain is ``manual_gain``. While ``agc_enable``
is 1 the wanted gain is the register, and it steps at every sample n with
``n mod N = 0`` at which detection is armed, no peak search is open (before
sample n is examined) and the handshake is idle.

.. list-table::
   :header-rows: 1

   * - Condition at sample n
     - Gain
   * - ``(P[n] >> 13) > agc_high`` and gain > 0
     - gain - 1
   * - otherwise ``(P[n] >> 13) < agc_low`` and gain < 31
     - gain + 1

``P`` sums N samples, so limits chosen for one ``CORR_TAPS`` must be scaled
by the ratio of the sizes for another.

A step at sample n changes the register at the decision edge of sample n, and
the request for it leaves in the next cycle. The gain register is reset to 0
by ``por_n``, so hold ``agc_enable`` at 0 for a cycle to start the AGC from
``manual_gain``. A datapath reset leaves the register as it is, and the AGC
goes on from that gain.

Gain handshake
~~~~~~~~~~~~~~

The core side holds ``gain_data = {rx_en, gain}`` and the request toggle
``gain_req``. ``gain_ack`` passes through ``prx_sync`` to ``ack_sync``, and
the handshake is idle while ``ack_sync == gain_req``. In an idle cycle
``gain_acked`` takes ``gain_data[4:0]``, and if the wanted ``{rx_enable,
gain}`` differs from ``gain_data``, ``gain_data`` is loaded and ``gain_req``
toggles. ``gain_req``, ``gain_data``, ``gain_acked``, the ``ack_sync``
synchronizer and the register that follows ``afe_rst_busy`` are reset by
``por_n``. The first idle cycle after ``rst_n`` always sends the wanted
value. A datapath reset leaves the handshake as it is and sends nothing,
so ``afe_gain`` and ``afe_rx_en`` do not change.

While ``afe_rst_busy`` is 1, ``gain_req`` is held at 0 and ``gain_acked``
keeps its value. In the cycle after it falls, ``gain_data`` is loaded with
the wanted value and ``gain_req`` is set to 1. The AFE side, whose ``ack``
was reset to 0, then takes the held gain and ``rx_en`` before it writes
samples again. A round trip takes about 3 ``afe_clk`` and 3 ``core_clk``
cycles, well inside the N samples between AGC steps.

Interpolator
------------

``prx_interpolator`` runs on ``core_clk`` and is reset by the datapath reset.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Bits
     - Function
   * - ``scan_en``
     - in
     - 1
     - Test input of the clock gates
   * - ``s_valid``, ``s_data``, ``s_ovr``, ``s_frame_start``
     - in
     - 1, 12, 1, 1
     - Correlator stream, at most one sample every 4 cycles
   * - ``frame_active``
     - in
     - 1
     - From the framer
   * - ``sym_boundary``, ``sym_next_index``
     - in
     - 1, 8
     - From the framer after the last useful sample of a symbol
   * - ``offset_valid``, ``offset_symbol``
     - in
     - 1, 8
     - Correction pulse and the symbol it applies from
   * - ``offset_kick``, ``offset_delta``
     - in
     - 24, 24
     - Signed one-time phase kick and new step offset, in 2**-24 samples
   * - ``o_valid``, ``o_data``, ``o_ovr``, ``o_frame_start``
     - out
     - 1, 12, 1, 1
     - Resampled stream to the framer, at most one sample every 4 cycles
   * - ``step_delta``
     - out
     - 24
     - Step offset in force

Position and cubic
~~~~~~~~~~~~~~~~~~

An output sits at input index i plus the 24-bit fraction mu. The first
output after reset is at (0, 0). After each output

.. code-block:: text

   acc = mu + step          step = 2**24 + delta_eff
   i   = i + (acc >> 24)    (0, 1 or 2)
   mu  = acc mod 2**24

with ``delta_eff = delta`` except at a correction (see below). The add and the
split take one cycle. The output at (i, mu) uses ``xm = x[i-1]``, ``x0 =
x[i]``, ``x1 = x[i+1]``, ``x2 = x[i+2]`` (``x[-1]`` is 0) and ``mu12 = mu >>
12``.

.. code-block:: text

   c1 = x1 - xm
   c2 = 2*xm - 5*x0 + 4*x1 - x2
   c3 = x2 - xm + 3*x0 - 3*x1
   a  = (c3 * mu12) >>> 12
   b  = ((a + c2) * mu12) >>> 12
   c  = ((b + c1) * mu12) >>> 12
   y  = sat12((c + 2*x0 + 1) >>> 1)

At ``mu = 0`` this gives ``y = x0``. ``o_ovr`` and ``o_frame_start`` are the
flags of x0. Outside a frame delta and mu are 0, so every input sample gives
one output equal to it, and the tagged input gives the tagged output.

The cubic is an exact delay only at ``mu = 0``. Elsewhere it attenuates and
shifts the upper carriers:

.. list-table::
   :header-rows: 1

   * - Carrier
     - Amplitude at mu = 0.5
     - Shift at mu = 0.25 or 0.75 (sample)
   * - 256
     - 0.88
     - 0.05
   * - 384
     - 0.55
     - 0.12
   * - 480
     - 0.15
     - 0.22

The shift pulls the carrier towards the nearer input sample, early at
``mu = 0.25`` and late at ``mu = 0.75``. Carriers above about 250 are
attenuated and shifted whenever the sample-offset loop moves mu away from 0.

Corrections and boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~

An ``offset_valid`` is taken only while ``frame_active`` is 1 and only when
its ``offset_symbol`` names the symbol after the one being received. That
symbol is one more than the ``sym_next_index`` of the last boundary taken in
the frame, or 1 in symbol 0, and a boundary that belongs to the same output
as the correction counts as not yet taken. The estimator sends the
correction from symbol n during symbol n + 1, so every correction of the
running frame passes. Any other correction is dropped, because it is late or
comes from an earlier frame. The correction from a frame's last symbol
leaves the estimator about 5,250 cycles after ``frame_active`` has fallen,
when receive may be off or the next frame may have started.

A taken correction is pending, and a newer one replaces it.
A ``sym_boundary`` taken while ``frame_active`` is 1 applies the pending
correction when ``sym_next_index`` equals its ``offset_symbol``. The next
output (the first guard sample of that symbol) is then placed with
``delta_eff = sat24(offset_delta + offset_kick)``, later outputs with
``delta = offset_delta``, and the correction is no longer pending.

When ``frame_active`` falls, the next output is placed at ``(i + 1, 0)``,
delta becomes 0 and a pending correction is dropped.

A ``sym_boundary``, ``offset_valid`` or ``frame_active`` fall belongs to
output k when it comes within 2 cycles after the cycle in which output k has
``o_valid``. It then acts on the step from output k to output k + 1, exactly
as the model says. The framer answers 1 cycle after a sample.

Pipeline and replay
~~~~~~~~~~~~~~~~~~~

Input samples go into a 16-entry buffer that is clocked only with
``s_valid``. An output is issued once ``x[i+2]`` is in the
buffer and 4 cycles after the previous issue. Its four samples are read one a
cycle, the coefficients are registered, and the three Horner products run in
sequence, so ``o_valid`` comes 15 cycles after the issue cycle.

Outputs are issued ahead with the current step, before the framer has seen
the output before them. When output k + 1 reaches the end of the pipeline,
4 or more cycles after output k left, the boundary and frame end for output k
are known. If they change the step, output k + 1 and the outputs behind it
are discarded and issued again from the position of output k. A replay costs
about 3 samples of backlog, which the interpolator recovers at 0.8 cycles a
sample. ``step_delta`` changes at the replay, before the first output placed
with the new step.

The buffer must hold every sample from ``x[i-1]`` of the last output sent to
the newest input, at most 16. This holds when delta stays above about
``-2**24 / 8`` on average, so that outputs keep up with inputs at one per 4
cycles, and when corrections are at least a few dozen samples apart. The
benches reach 12 entries with steps up to 1.5 samples and kicks of half a
sample.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Effect on the front end
   * - AFE domain (pin or AFE soft reset)
     - Pad registers, ``dc``, the FIFO word register and ``ack`` clear, and
       ``afe_rx_en`` and ``afe_gain`` clear at the next ``afe_clk`` edge, so
       no sample is written until the gain handshake sends ``rx_en`` again
   * - Sample FIFO (pin, AFE or core soft reset)
     - Both sides clear together and the FIFO is empty
   * - Pin only (``por_n``)
     - The gain register, ``gain_acked`` and the core side of the handshake
       clear, and the handshake sends the wanted value in its first idle
       cycle
   * - Datapath (pin or core soft reset)
     - Correlator windows, power, tree and sample count clear and detection
       is armed. The gain and the handshake are kept, so the AFE pins do not
       change. The interpolator buffer clears and the next output is at
       (0, 0) with delta 0
   * - ``afe_rst_busy`` (AFE soft reset in progress)
     - Holds ``gain_req`` at 0. Its fall re-sends the gain, re-arms detection
       and drops an open peak search and a pending tag

Clock gating
------------

Both units load at the sample rate, one ``core_clk`` cycle in 4.8, so most
of their registers are clocked through ``prx_clock_gate`` and see an edge only
when they load. Every gate has the unit's ``scan_en`` at its test input, so
every gated register shifts in scan mode. Each enable comes from registers
through at most three gate levels, because the gate latches it while the
clock is low.

A two-stage multiplier and its operand registers sit on one gate. It opens
in the cycle in which an operand loads and stays open for the two cycles
after it, in which the partial products and the sum form. A valid pair
(``product_valid`` in the correlator, ``product1_valid`` to
``product3_valid`` in the interpolator) carries the operand load into those
two cycles. The pair is set by the datapath reset, so the unreset multiplier
stages clock through the reset and settle on the cleared operands. A replay
does not clear it, because an operand that has already loaded must still
reach the product. A multiplier gated on the operand load alone would hand
``power_change`` and ``energy`` over two samples late, and the detection
would move.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Gate
     - Registers
     - Enable
   * - ``u_correlator.u_sample_gate``
     - ``window``, ``ovr_line``, the adder tree below its root, ``power``
     - ``accept``
   * - ``u_correlator.u_product_gate``
     - ``u_power_mult``, ``u_energy_mult``, ``power_diff``, ``power_sum``,
       the tree root
     - ``accept``, ``product_valid``
   * - ``u_correlator.u_search_gate``
     - ``search_index``, ``best_index``, ``best_energy``
     - ``decide``
   * - ``u_interpolator.u_buffer_gate``
     - ``buffer``
     - ``s_valid``
   * - ``u_interpolator.u_pending_gate``
     - ``pending_symbol``, ``pending_kick``, ``pending_delta``
     - ``offset_valid``
   * - ``u_interpolator.u_fetch_gate``
     - ``sample_m``, ``sample_0``, ``sample_1``
     - ``stage_valid[0]`` to ``[2]``
   * - ``u_interpolator.u_stage3_gate``
     - ``sample_2``, ``f_index``, ``f_mu``
     - ``stage_valid[3]``
   * - ``u_interpolator.u_stage4_gate``
     - ``f_c1``, ``f_c2``, ``f_x0``, ``f_ovr``, ``f_start``
     - ``stage_valid[4]``
   * - ``u_interpolator.u_horner1_gate``
     - ``u_mult1``, ``f_c3``, ``f_mu12``
     - ``stage_valid[3]``, ``stage_valid[4]``, ``product1_valid``
   * - ``u_interpolator.u_stage7_gate``
     - ``a_c1``, ``a_x0``, ``a_ovr``, ``a_start``, ``a_index``, ``a_mu``
     - ``stage_valid[7]``
   * - ``u_interpolator.u_horner2_gate``
     - ``u_mult2``, ``a_sum``, ``a_mu12``
     - ``stage_valid[7]``, ``product2_valid``
   * - ``u_interpolator.u_stage10_gate``
     - ``b_x0``, ``b_ovr``, ``b_start``, ``b_index``, ``b_mu``
     - ``stage_valid[10]``
   * - ``u_interpolator.u_horner3_gate``
     - ``u_mult3``, ``b_sum``, ``b_mu12``
     - ``stage_valid[10]``, ``product3_valid``
   * - ``u_interpolator.u_emit_gate``
     - ``last_mu``, ``o_data``, ``o_ovr``
     - ``stage_valid[13]``
   * - ``u_interpolator.u_issue_gate``
     - ``issue_index``, ``issue_mu``, ``kick_armed``
     - ``issue_gap`` at 0 or ``stage_valid[13]``
   * - ``u_interpolator.u_replay_gate``
     - ``delta``, ``kick_delta``
     - ``stage_valid[13]`` with ``fall_seen`` or ``boundary_seen``

Where an enable is wider than a register's own load condition (``decide``
against a peak search or a hit, ``offset_valid`` against a taken correction,
``stage_valid[13]`` against ``emit``, the issue and replay conditions), the register keeps its own condition inside
the gate. The issue and replay conditions themselves are too deep for an
enable, so the gates take the registers that they are built from.

At the chip's sample spacing the stage gates are closed in 79% of the cycles,
the fetch gate and the last two multiplier gates in 38%, ``u_issue_gate`` in
about 60% and ``u_horner1_gate`` in 17%, since its operands load in two
successive cycles. The pending and replay gates open only at corrections,
boundaries and frame ends. ``f_mu12``, ``a_mu12`` and ``b_mu12`` equal the top
bits of ``f_mu``, ``a_mu`` and ``b_mu`` but are on other gates, so synthesis
no longer merges them, which adds 33 flip-flops. Clocking the whole position
word with its multiplier would cost more power than these flip-flops.

These registers stay on the free clock:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Registers
     - Reason
   * - ``gain``, ``gain_req``, ``gain_data``, ``gain_acked``, ``resend``,
       ``busy_q``, ``u_ack_sync``
     - The gain handshake must run through an AFE soft reset, when no sample
       arrives, and ``u_ack_sync`` is a synchronizer
   * - ``threshold_reg``, ``u_ratio_mult``, ``u_limit_mult``
     - ``threshold_reg`` follows ``THRESHOLD`` in every cycle and has no
       valid, and the ratio product is an operand of the limit multiplier.
       A gate for all three would need a compare with the register bank in
       its enable
   * - ``last_index``
     - Its reset value is all ones. A simulator that starts with ``rst_n``
       already low applies an asynchronous reset only at a clock edge, so a
       gated copy would read zero until the first output
   * - ``stage_valid``, ``issue_gap``, ``read_wait``, ``o_valid``,
       ``o_frame_start``, ``frame_detected``, the valid pairs
     - They load or clear in almost every cycle
   * - The detection and tag flags, ``fill``, ``agc_phase``,
       ``tag_countdown``, ``write_ptr``, ``pending_valid``,
       ``boundary_index`` and the frame and boundary flags
     - Fewer than 16 registers to a load condition

The AFE capture and the write side of the sample FIFO run on ``afe_clk`` and
are not gated, and neither are the FIFO's pointer synchronizers.

Reference model and tests
-------------------------

``model/prx_model/frontend.py`` gives three functions.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Function
     - Result
   * - ``dc_removal(samples, dc_shift)``
     - ``y`` for each registered pad sample from the AFE reset on
   * - ``correlator(samples, config)``
     - The delayed stream with its tag, the detections (first sample, peak,
       decision sample, tagged output) and the AGC steps (sample, gain).
       ``config["rearm"]`` lists the samples from which detection is armed
       again, and ``config["start_gain"]`` gives the gain register at the
       first sample, which after a datapath reset is the gain held through it
   * - ``interpolator(stream, corrections, boundaries, frame_ends)``
     - One entry per output with y, flags, position and ``step_delta``.
       Events are given by the index of the output they belong to

Run ``tests/unit/frontend/run.sh`` from the repository root. It checks that
the vectors in ``tests/cases/frontend_*`` match a fresh run of
``gen_vectors.py``, builds the testbenches with Verilator, runs them and
closes with ``frontend: N passed, N failed``. Set ``BUILD_DIR`` to build
somewhere other than ``build/unit_front``. The runs are:

- ``tb_async_fifo``, the sample FIFO shape between 40 ns and 8.333 ns clocks
  and a 4-word 16-bit shape from 8.333 ns to 40 ns, with random requests that
  reach full and empty and a reset of both sides in mid-traffic.
- ``tb_interpolator`` with 20 symbols of corrections of both signs, a
  replaced correction, saturated kicks, a correction at its own boundary,
  one too early and one too late, a frame end, a correction between the
  frames and a second frame with one early correction, under
  a fixed 5-5-5-5-4 input spacing and a random 4 to 6 spacing.
- ``tb_frontend_chain`` with the AFE capture, sample FIFO, correlator and
  interpolator at the real clocks, ``CORR_TAPS = 32``. It checks every FIFO
  word, correlator output, gain request, detection and interpolator output
  for a DC offset, AGC steps, a noisy preamble, a correction at a boundary,
  re-arming at the frame end and a second preamble. A second run resets the
  AFE domain between two preambles and checks the handshake, the re-armed
  detection and the stream after the reset. A third run lets the AGC step
  the gain down on loud noise, resets the datapath for 64 cycles and checks
  that ``gain_req``, ``afe_gain`` and ``afe_rx_en`` do not change, that the
  gain is held, and that a preamble after the reset is found as the model
  gives. The chain also runs at ``CORR_TAPS`` 64 and 128, built from package
  copies in the build folder.
- Two runs on corrupted vectors and the datapath reset run on a build whose
  handshake is reset by the datapath reset, which must all fail.
- ``tb_crossings`` (``crossings.sh``, which takes ``RTL_DIR`` and
  ``BUILD_DIR``) with three runs. ``sync`` requires ``q`` to stay 0 at the
  first edge after a reset with ``d`` held at 1. ``sample_fifo`` writes
  through the AFE capture into the sample FIFO at its chip sizes (13 bits,
  16 words) with the reader held and later with the core clock stopped: full
  must rise at exactly 16 words, later samples are lost, and the stored
  words come out in order. ``handshake`` requires every acknowledge, one held
  high through the release of ``por_n`` among them, to load ``gain_acked``
  at exactly the third core edge.

``tb_interpolator`` and ``tb_frontend_chain`` also count the rising edges
of every clock gate's output in each phase of the run (reset, stream and
drain, or reset, stream, AFE or datapath reset and resume). They compare each
count exactly with the number of cycles in which the gate's enable rule from
Clock gating holds, evaluated before every rising edge on the pipeline valids
and the FIFO read, with the bench's own copy of the multiplier valids. A
mismatch fails the run. Four more runs must fail on these counts: one edge
too many expected for ``u_horner2_gate`` and for ``u_search_gate``
(``+gate_skew=<gate>``), an interpolator built with ``u_emit_gate`` forced
open, and a chain built with ``u_product_gate`` on the sample strobe alone.
The copies of the RTL for the last two are made by ``run.sh`` in the build
folder.

``tests/unit/frontend/synth.sh`` synthesizes each unit with Yosys at the slow
corner into ``synth`` under the build folder and writes ``units.csv``. The
counts below are from that run, after mapping and before placement.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - ``prx_afe_capture``
     - 516
     - 63
   * - ``prx_async_fifo`` (13 bits, 16 words)
     - 1,231
     - 248
   * - ``prx_correlator``, ``CORR_TAPS = 32``
     - 8,405
     - 1,016
   * - ``prx_correlator``, ``CORR_TAPS = 64``
     - 11,250
     - 1,559
   * - ``prx_correlator``, ``CORR_TAPS = 128``
     - 16,789
     - 2,681
   * - ``prx_interpolator``
     - 8,137
     - 917
