Estimator
=========

``prx_estimator`` turns each transformed symbol into the words that the host
link sends. For every carrier it updates the channel estimate on training
symbols, rotates the carrier by the conjugate of the new estimate, flags
erasures, adds to the carrier's SNR accumulator and writes the result back
to ``chan_est``. Alongside, it estimates the sampling offset of each symbol
from the carriers that the FFT hands over in its last pass and sends a
correction to the interpolator.

The unit owns the ports of three memories, ``chan_est``, ``tone_map`` and
``slot_snr`` (each ``prx_sram_512x64``). The host link reads staged words
and SNR words, and writes the tone map, only through the estimator. Every
multiply goes through ``prx_mult``.

.. list-table:: Submodules
   :header-rows: 1
   :widths: 32 68

   * - Module
     - Function
   * - ``prx_estimator``
     - Pass schedule, memory pin registers, arbitration, tone-map write
       counts, SNR clear, header
   * - ``prx_estimator_pass``
     - Per-carrier arithmetic of the pass, on two gated clocks
   * - ``prx_estimator_products``
     - Three 17 x 16 multipliers shared by the pass and pass 10
   * - ``prx_estimator_accumulate``
     - Pass-10 hand-over, the decision-directed terms and the sums ``num``
       and ``den``
   * - ``prx_estimator_fifo``
     - Fixed-latency delay line that brings each estimate to its pass-10
       carrier
   * - ``prx_estimator_correction``, ``prx_estimator_divider``
     - Quotient, kick and integral of the sample-offset loop

Ports
-----

All ports are synchronous to ``clk`` (``core_clk``). ``rst_n`` is the
datapath reset.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Bits
     - Function
   * - ``chan_est_*``, ``tone_map_*``, ``slot_snr_*``
     - out, in
     - 512x64
     - Wrapper ports (``en``, ``we``, ``addr``, ``wdata``, ``wmask`` out,
       ``rdata`` in)
   * - ``fft_done``, ``fft_info``
     - in
     - 1, 22
     - Set B holds the symbol, with its ``sym_info``
   * - ``est_b_rd_en``, ``est_b_rd_addr``
     - out
     - 1, 10
     - Read of set B at a 10-bit FFT address
   * - ``est_b_rd_data``
     - in
     - 32
     - Set B word, three cycles after the request
   * - ``p10_grant``
     - out
     - 1
     - Pass 10 may issue in this cycle
   * - ``p10_issue``, ``p10_issue_carrier``
     - in
     - 1, 9
     - A pass-10 carrier is issued
   * - ``p10_out_valid``, ``p10_out_carrier``, ``p10_out_data``
     - in
     - 1, 9, 32
     - The carrier ``X_k`` of an earlier issue
   * - ``offset_enable``, ``erasure_enable``
     - in
     - 1, 1
     - ``CONTROL`` bits 2 and 3
   * - ``rotate_shift``
     - in
     - 4
     - ``ROTATE_SHIFT`` bits 3:0
   * - ``kick_shift``, ``integral_shift``
     - in
     - 4, 4
     - ``OFFSET_GAIN`` bits 3:0 and 7:4
   * - ``est_busy``
     - out
     - 1
     - The pass is running
   * - ``pass_start``, ``pass_done``
     - out
     - 1, 1
     - One-cycle pulses in the first and last cycle of the pass
   * - ``header_info``
     - out
     - 28
     - ``{sym, tone_map_count}`` of the last pass
   * - ``staged_req``, ``staged_carrier``, ``staged_grant``
     - in, in, out
     - 1, 9, 1
     - Host link read of a staged word
   * - ``staged_valid``, ``staged_data``
     - out
     - 1, 32
     - ``chan_est[k][63:32]``, three cycles after the grant
   * - ``snr_req``, ``snr_carrier``, ``snr_grant``
     - in, in, out
     - 1, 9, 1
     - Host link read of an SNR word
   * - ``snr_valid``, ``snr_data``
     - out
     - 1, 64
     - ``slot_snr[k]``, three cycles after the grant
   * - ``tm_wr_req``, ``tm_wr_slot``, ``tm_wr_carrier``, ``tm_wr_entry``
     - in
     - 1, 3, 9, 8
     - Tone-map write, held until acknowledged
   * - ``tm_wr_ack``
     - out
     - 1
     - The write is taken at the end of this cycle
   * - ``snr_clear_start``, ``snr_clear_busy``
     - in, out
     - 1, 1
     - Clear of every ``slot_snr`` word
   * - ``offset_valid``
     - out
     - 1
     - One-cycle pulse with a new correction
   * - ``offset_symbol``, ``offset_kick``, ``offset_delta``
     - out
     - 8, 24, 24
     - Symbol index that applies it, kick and integral, held until the next
       pulse
   * - ``scan_en``
     - in
     - 1
     - Test input of the clock gates

Memory words
------------

Complex words are ``{re[15:0], im[15:0]}`` in two's complement. Carrier
``k`` (0 to 511) is at row ``k`` of each memory.

.. list-table:: ``chan_est[k]``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63
     - Carrier active in the tone map of the symbol's slot
   * - 62
     - Erasure
   * - 61:47
     - ``Yr``, rotated carrier, in-phase part
   * - 46:32
     - ``Yi``, rotated carrier, quadrature part
   * - 31:0
     - Channel estimate ``H = {Hr, Hi}``

.. list-table:: ``tone_map[k]``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``8s+7``
     - Carrier active in slot ``s`` (0 to 5)
   * - ``8s+6:8s+4``
     - Zero
   * - ``8s+3:8s``
     - Loading in slot ``s``, kept for the host and unused by the chip
   * - 63:48
     - Zero

.. list-table:: ``slot_snr[k]``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``10s+9:10s``
     - Unsigned SNR accumulator of slot ``s`` (0 to 5), saturating at 1,023
   * - 63:60
     - Zero

The memories come up with unknown contents. ``tone_map`` bits 63:48 and
bits 6:4 of each byte are zero in every word that has had a tone-map write,
and ``slot_snr`` is fully defined after the first clear. You should write the
tone map of every carrier and clear ``slot_snr`` before the first frame.

Estimator pass
--------------

A pass starts in the cycle after ``fft_done`` and never waits. It reads
each carrier from set B, ``chan_est``, ``tone_map`` and ``slot_snr``, and
writes ``chan_est`` (and ``slot_snr`` on SNR symbols). Carrier ``k`` is read
in pass cycle ``2k + 1`` and written in pass cycle ``2k + 12``, so the
single port of ``chan_est`` alternates between reads in odd cycles and
writes in even cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Cycle
   * - ``fft_done``
     - F
   * - ``pass_start``, first cycle of ``est_busy`` (pass cycle 0)
     - F + 1
   * - Read requests of carrier ``k`` in the pin registers
     - F + 2 + 2k
   * - Write request of carrier ``k`` in the pin registers
     - F + 13 + 2k
   * - Last write, ``pass_done``, last cycle of ``est_busy``
     - F + 1,035
   * - ``header_info`` holds the new symbol
     - F + 2 to the next ``pass_start``

``header_info.sym`` is ``fft_info``, so ``header_info.sym.impulse`` is the
symbol erasure flag. ``header_info.tone_map_count`` is the write count of
slot ``fft_info.slot`` at the pass start. Writes are held during the pass,
so the count is that of the map the pass reads.

Arithmetic
~~~~~~~~~~

For carrier ``k`` of a symbol in slot ``s``, ``X`` is the set B word at
address ``bitrev10(k)``, ``H`` the estimate in ``chan_est[k][31:0]``,
``active`` bit ``8s+7`` of ``tone_map[k]`` and ``A`` bits ``10s+9:10s`` of
``slot_snr[k]``. ``T_k`` is the training sign of the Interface (*Preamble and
training signs*). Shifts ``>>>`` are arithmetic, and every intermediate value
is exact.

.. code-block:: text

   Xs     = T_k * X, per part, with -(-32768) giving 32767
   Hn     = Xs                                  if training and first_training
          = H + ((Xs - H) >>> training_log2)    if training and not impulse
          = H                                   otherwise
   Yr     = sat15((Xr * Hnr + Xi * Hni) >>> rotate_shift)
   Yi     = sat15((Xi * Hnr - Xr * Hni) >>> rotate_shift)
   erased = impulse | (erasure_enable & (|Xr| + |Xi| > (|Hnr| + |Hni|) * 4))

``training_log2`` is the field of ``fft_info``, the value that the framer
took at the frame's tagged sample. A later write of ``FRAME`` does not change
the weight of a symbol already received.

``sat15`` clamps to -16,384 and 16,383. In the update the difference
``Xs - H`` has 17 bits. The result lies between ``H`` and ``Xs``, so it always
fits 16 bits and no saturation is needed.

The FFT scales by 1/1,024 over its ten passes and takes the 12-bit samples
at 16 bits, so a full-scale symbol spread over all carriers gives about
250 LSB per carrier. A data carrier then gives ``|X| * |Hn|`` of about
62,500 against a training estimate of the same level, and the default
``rotate_shift`` of 4 brings this to about 3,900. That is 12 dB below the
saturation level of 16,383, which leaves room for carriers that are stronger
than average. Each step of ``ROTATE_SHIFT`` moves the rotated carriers by
6 dB. You should lower it for a weak line and raise it when many rotated
carriers saturate.

SNR symbols are training symbols that are neither ``first_training`` nor
``impulse``. Only they write ``slot_snr``, and only the 10 bits of slot ``s``
(through the bit mask), for every carrier, whether or not it is active in the
tone map:

.. code-block:: text

   noise  = |Xsr - Hr| + |Xsi - Hi|          (H before the update)
   signal = |Hr| + |Hi|
   q      = 15                                if noise = 0
          = 0                                 if signal = 0
          = clamp(floor_log2(signal) - floor_log2(noise), 0, 15)
   A      = min(A + q, 1023)

The pass writes ``chan_est[k] = {active, erased, Yr[14:0], Yi[14:0], Hn}``
for every carrier of every symbol.

Sample-offset estimate
----------------------

The estimate of a symbol is ``tau = num * 2^31 / den``, a weighted slope of
the carrier phases against the channel estimate, in units of 2^-24 sample.
It is decision directed, so it measures the timing on data symbols. Both
sums are formed during FFT pass 10 of the symbol, and the correction is ready
36 cycles after ``fft_done``.

For each carrier ``k`` handed over in pass 10, ``X`` is the carrier and ``H``
the estimate in ``chan_est[k]``:

.. code-block:: text

   Zr  = sat17((Xr * Hr + Xi * Hi) >>> 9)
   Zi  = sat17((Xi * Hr - Xr * Hi) >>> 9)
   sr  = +1 if Zr >= 0, -1 otherwise
   si  = +1 if Zi >= 0, -1 otherwise
   e_k = sr * Zi - si * Zr
   m_k = min(|Zr| + |Zi|, 65535)
   num = -(sum over k = 1..127 of k * e_k)
   den =   sum over k = 1..127 of k^2 * m_k

``sat17`` clamps to -65,536 and 65,535, and a part of ``Z`` that is zero is
decided as positive. ``H`` is the ``Hn`` written by the previous pass. The
minus sign in ``num`` gives a late window a negative ``tau`` (see below).

Both sums ignore the tone map and leave out carriers 128 to 511, which enter
the accumulator's pipeline as carrier 0 and so have a weight of zero. Away
from its integer positions the cubic interpolator is far from a pure delay
at high carriers. At ``mu`` = 0.25 it delays carrier 384 by 0.12 sample and
carrier 480 by 0.22 sample, and at ``mu`` = 0.5 it passes carrier 480 at 0.15
of its amplitude, so those carriers would bias the estimate as soon as the
loop moves ``mu`` off zero. Carrier 127 stays within about 0.01 sample of
the ideal delay and 1% of its amplitude at every ``mu``. The estimate
therefore needs training and data on carriers 1 to 127. A frame that leaves
them all empty gives ``den = 0`` and no correction, whatever it carries
higher up.

``e_k`` is ``|Zi| - |Zr|`` or its negative, so ``|e_k|`` is at most 65,536
and ``|num|`` stays below ``2^29``. ``m_k`` saturates at 16 bits, which keeps
``den`` below ``2^36``, well inside the divider's limit of ``2^42``. The sums
of these terms are exact, so the 36-bit and 42-bit registers that hold them
give the same values as 48-bit accumulators.

Pass 10 forms ``Z`` on the pass's three multipliers, which are idle in pass
10, with three products per carrier: ``Hr (Xr + Xi)``, ``Xr (Hr + Hi)`` and
``Xi (Hr - Hi)``. ``Zr`` is the first less the third and ``Zi`` the first
less the second. A 10 x 10 multiplier squares ``k``, and two more weight
``e_k`` by ``k`` and ``m_k`` by ``k^2``. A carrier reaches the sums seven
cycles after its hand-over. The sums keep their values after the unit takes
them and restart with the first carrier of the next symbol, so ``den`` stays
still while the divider runs.

Scale of the estimate
~~~~~~~~~~~~~~~~~~~~~

A window that starts ``t`` samples late turns carrier ``k`` by
``phi = 2 pi k t / 1024`` against the estimate. For a carrier that carries
the square-QAM point ``a + jb`` and stays in its quadrant, ``Z`` is
``|H|^2 (a + jb) e^(j phi) / 512`` and

.. code-block:: text

   e_k = c * ((|a| + |b|) sin(phi) + (sr * b - si * a) cos(phi))
   m_k = c * ((|a| + |b|) cos(phi) + (si * a - sr * b) sin(phi))      c = |H|^2 / 512

The second terms vanish for QPSK, where ``|a| = |b|``, and average to zero
over a square QAM constellation, so ``e_k / m_k`` is ``tan(phi)`` on average.
``num / den`` is then about ``-2 pi t / 1024`` and ``tau`` about
``-(pi / 4) * 2^24 * t``, that is -0.785 x 2^24 per sample of timing error.
A late window gives a negative ``tau``, which shortens the interpolator's
step and moves the window earlier, and an early window a positive one.

The shift of 9 keeps ``|Z|`` of a carrier at the training level of about
250 LSB near 120, so the truncation moves the estimate by less than 0.01
sample. The parts of ``Z`` saturate only for carriers above about 5,800,
27 dB above that level, and ``m_k`` of a QPSK carrier above about 4,900.

The decision keeps a QPSK carrier in its quadrant while ``|phi|`` stays below
45 degrees, which carrier 127 reaches at 1.0 sample. The clamp of ``tau``
stands for 0.64 sample. Through the cubic on noiseless QPSK the estimate
reads 0.51 sample at an error of 0.5, stays at the clamp from 0.8 to 1.2
sample and falls to zero near 1.55 sample, as the top carriers leave their
quadrant. The points of 16-QAM next to an axis leave their quadrant at 18
degrees, so on 16-QAM the estimate follows the error up to about 0.4 sample.

``tests/offset_loop.py`` checks the mean of the estimate over 64 data symbols
at fixed timing errors. The frame is sent through the line 1 + 0.35 z^-3 with
2 LSB of noise at the AFE, every data symbol is resampled by the bit-exact
cubic at a fixed position, and the channel estimate comes from two training
symbols at zero error. The mean must be within 0.005 sample of the error, plus
three standard errors of the mean:

.. list-table::
   :header-rows: 1

   * - Timing error
     - QPSK
     - 16-QAM
   * - 0
     - -0.0006
     - -0.0034
   * - +0.05
     - +0.0471
     - +0.0442
   * - -0.05
     - -0.0482
     - -0.0514
   * - +0.10
     - +0.0955
     - +0.0928
   * - -0.10
     - -0.0969
     - -0.0998
   * - +0.25
     - +0.2459
     - +0.2431
   * - -0.25
     - -0.2472
     - -0.2505

On QPSK the estimate of one symbol spreads by 0.0015 sample. On 16-QAM the
second terms spread it by 0.073 sample per symbol, because only 127 carriers
average them.

Pass-10 hand-over
~~~~~~~~~~~~~~~~~

``p10_grant`` is high in every cycle outside the pass in which
``staged_req`` is low. The FFT issues a carrier only in a cycle with
``p10_grant`` high and hands it over on ``p10_out_*`` exactly 11 cycles
after the issue (FFT, Pass-10 hand-over). The estimator reads
``chan_est[k]`` for each issue in the following cycle and has ``H`` three
cycles after the issue. The delay line of ``prx_estimator_fifo`` holds it for
eight more cycles, so that it meets its carrier. The line has no count and no
flush, and a cycle without an issue passes through it as an empty stage. The
tone map is not read. The FFT must keep to these rules:

* ``p10_out_valid`` is high exactly 11 cycles after each issue and in no
  other cycle.
* The last output of a symbol comes no later than its ``fft_done``.
* ``fft_done`` does not come while ``est_busy`` is high.

The assertion ``p10_output_latency`` in ``prx_estimator`` checks the first
rule in every cycle outside reset. The synthesis flow ignores it. A change of
the FFT's pipeline depth must change the delay line with it.

Correction
~~~~~~~~~~

Eight cycles after ``fft_done`` the unit takes ``num`` and ``den``. If
``offset_enable`` is set, the symbol is neither training nor impulse and
``den`` is not zero, a restoring divider forms ``|num| * 2^31 / den`` in
26 cycles, and

.. code-block:: text

   tau   = clamp(num * 2^31 / den, -2^23, 2^23 - 1)   (quotient truncated toward zero)
   kick  = tau >>> kick_shift
   delta = sat24(delta_previous + (tau >>> integral_shift))

The divider starts from the remainder ``|num| * 2^7``, the dividend without
its 24 low bits, which are zero. A first remainder at or above ``den`` means
a quotient of 2^24 or more, which clamps.

``offset_valid`` pulses 36 cycles after ``fft_done`` with
``offset_symbol = fft_info.index + 2`` (modulo 256), ``offset_kick = kick``
and ``offset_delta = delta``, and ``delta`` becomes ``delta_previous``.
Training symbols, impulse symbols and symbols with ``den = 0`` or
``offset_enable`` low give no pulse and leave ``delta_previous`` alone. A
symbol with ``first_of_frame`` set clears ``delta_previous`` before its own
correction. With ``fft_done`` 5,213 cycles after ``sym_ready``, the
correction leaves 5,249 cycles after ``sym_ready``, and at the FFT's limit
of 5,320 cycles it leaves at 5,356, within the 5,380 that the interpolator
allows.

Loop gains
~~~~~~~~~~

The reset value of ``OFFSET_GAIN`` sets ``kick_shift`` to 1 and
``integral_shift`` to 14. With the scale above, a kick removes
``gk = (pi / 4) / 2^kick_shift`` of the measured error at once, and the
integral changes the step by ``gi = (pi / 4) / 2^integral_shift`` sample
per sample for each sample of error. The correction from symbol n is in use
from the first guard sample of symbol n+2, so the loop acts on an error that
is two symbols old. Taken at the centre of each useful part, the error obeys

.. code-block:: text

   z^3 - 2 z^2 + (1 + gk + b gi) z + (a gi - gk) = 0

where ``a = 512`` is the number of samples from the centre of a useful part
to the next guard and ``b = 758`` the number from the start of that guard to
the next centre, at a guard of 246.

The decision range, not the poles alone, sets the largest offset that the
loop follows. Counted from the timing that the channel estimate holds, the
first data symbol of a frame is 1.5 symbols of drift off and the first
correction acts on the fourth, so the error grows for 3.5 symbols before
the loop can act. It must stay within the range in which the estimate
follows the error meanwhile, about 1 sample. The table gives, for each pair
of shifts, the largest offset at which runs of both signs settle below 0.02
sample from symbol 20 on and the largest at which they hold the error below
0.1 sample from symbol 20 on, in steps of 10 ppm
(``tests/offset_loop.py --sweep``).

.. list-table::
   :header-rows: 1
   :widths: 20 30 16 16 18

   * - Shifts (kick, integral)
     - Poles
     - Settles to
     - Holds 0.1 sample to
     - Response
   * - 1, 14 (reset value)
     - 0.75 and 0.63 +- 0.32j
     - 270 ppm
     - 300 ppm
     - Slowest pole real
   * - 1, 13
     - 0.78 +- 0.41j and 0.44
     - 40 ppm
     - 240 ppm
     - Rings
   * - 1, 15
     - 0.91 and 0.55 +- 0.35j
     - 20 ppm
     - 140 ppm
     - Slow
   * - 0, 13
     - 0.58 +- 0.74j and 0.83
     - 10 ppm
     - 90 ppm
     - Rings
   * - 0, 14
     - 0.92 and 0.54 +- 0.73j
     - 20 ppm
     - 170 ppm
     - Slow, with a ringing pair
   * - 2, 14
     - 0.90 +- 0.26j and 0.20
     - none
     - 60 ppm
     - Rings
   * - 2, 15
     - 0.89 +- 0.16j and 0.23
     - 30 ppm
     - 120 ppm
     - Slow

Shifts 1 and 14 remain the fastest pair whose slowest pole is real, and the
only pair that settles at more than 40 ppm. Their pull-in is 270 ppm, where
the error reaches 1.0 sample in symbol 5. At 280 ppm the loop still follows
but leaves 0.037 sample at symbol 20, and at 400 ppm it loses the timing.

``tests/offset_loop.py`` prints these poles and runs the loop bit-exactly
for a frame of two training symbols and 38 QPSK data symbols on carriers 1
to 510, at guard 246. The frame passes through the line 1 + 0.35 z^-3 with
2 LSB of noise and is resampled at the offset. The script steps the
interpolator as the RTL does, resamples with the model's cubic, checks its
outputs against ``frontend.interpolator``, transforms each useful part with
the FFT model and hands the carriers, about 250 LSB at the FFT output, to the
estimator model. The window starts 4 samples into the guard. The window
error of a symbol is the interpolator's mean position over the useful part,
counted from that of the training symbols that the channel estimate holds.
The script prints the error of every symbol, fails if a run at +50, -80,
+80 or -50 ppm exceeds 0.02 sample from symbol 20 on or a mean in the table
above is off, and closes with the pull-in search. It takes about two
minutes, and ``--sweep`` adds the table above in about seven more. At the
reset value it gives:

.. list-table::
   :header-rows: 1

   * - Offset
     - Largest error
     - Largest error from symbol 20
     - ``delta`` at symbol 39 (ideal)
   * - +50 ppm
     - 0.18 sample, symbol 4
     - 0.0089 sample
     - -857 (-839)
   * - -80 ppm
     - 0.29 sample, symbol 4
     - 0.0090 sample
     - 1,331 (1,342)
   * - +80 ppm
     - 0.29 sample, symbol 4
     - 0.0091 sample
     - -1,338 (-1,342)
   * - -50 ppm
     - 0.18 sample, symbol 4
     - 0.0099 sample
     - 851 (839)

The loop meets 0.02 sample on QPSK only. With ``--data qam16`` the runs
carry 16-QAM, whose spread of the estimate moves the window by up to 0.127
sample from symbol 20 on at these four offsets, and the script fails.

Arbitration
-----------

Grants are combinational in the request cycle. A granted read is in the pin
registers in the next cycle, and its data is valid three cycles after the
grant. No macro is read and written in one cycle, because each has one
request per cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Pass and staged read on ``chan_est``
     - ``staged_grant = staged_req & ~est_busy``. The reader waits until the
       pass ends. A read granted in the cycle of ``fft_done`` is served before
       the first pass read.
   * - Pass 10 and staged read on ``chan_est``
     - The reader wins. ``p10_grant`` is low in every cycle with
       ``staged_req`` high, so that cycle has no issue.
   * - Pass and pass 10
     - Never meet. ``p10_grant`` is low while ``est_busy`` is high.
   * - Tone-map writes and the pass
     - ``tm_wr_ack = tm_wr_req & open & ~est_busy & ~p10_issue``. ``open``
       falls with the first ``p10_issue`` of a symbol and rises after the last
       cycle of the pass, so writes wait from the start of pass 10 to the end
       of the pass and every symbol reads one map.
   * - Pass and SNR read on ``slot_snr``
     - ``snr_grant = snr_req & ~est_busy``. The read waits until the pass
       ends.
   * - SNR read and SNR clear
     - The read wins, and the clear skips that cycle.
   * - Pass and SNR clear
     - The clear pauses while ``est_busy`` is high and resumes after the
       pass. A clear word issued in the cycle of ``fft_done`` is written in
       the first pass cycle, before the first pass read. On an SNR symbol the
       words already cleared receive the pass's update and the others are
       cleared afterwards.

Tone-map writes
~~~~~~~~~~~~~~~

A write acknowledged in cycle c is in the pin registers in cycle c + 1. It
writes ``{entry[7], 000, entry[3:0]}`` into byte ``tm_wr_slot`` of
``tone_map[tm_wr_carrier]`` and zero into bits 63:48, through the bit mask
and without reading the word. Each acknowledged write to slot 0 to 5
increments that slot's 8-bit write count, which wraps. A write to slot 6 or 7
is acknowledged and ignored. The requester must hold ``tm_wr_req`` and the
fields until ``tm_wr_ack`` and may present the next write in the following
cycle. The counts return to 0 on reset.

SNR clear
~~~~~~~~~

``snr_clear_start`` sets ``snr_clear_busy`` in the next cycle and writes zero
to ``slot_snr[0]`` to ``slot_snr[511]``, one word in each cycle that is
outside the pass and has no ``snr_req``. ``snr_clear_busy`` falls in the
cycle in which the write of word 511 is in the pin registers, so a read
granted from then on sees the cleared word. A new ``snr_clear_start``
restarts from word 0.

Clocks and reset
----------------

The registers of ``prx_estimator_pass`` hold each carrier for two cycles.
They run on two clocks from ``prx_clock_gate``, one enabled in even pass
cycles and one in odd pass cycles, with ``scan_en`` on the gates' test
input, and have no reset. The hand-over delay line runs on a third gate,
enabled while an estimate is on its way. The registers that load only on
rare events, the shared products and the pass-10 pipeline run on the gates
of the next section, and everything else runs on ``clk``. Pin-register enables, valid bits, counters, ``num``, ``den``,
``delta_previous`` and the outputs are reset by ``rst_n``. A reset clears the
write counts, ``delta_previous``, ``num`` and ``den``. It keeps the memory
contents.

Clock gating
------------

A register group is the set of registers that load on the same condition in
release 1.4. Each group of 16 registers or more that loads only on events
has its own ``prx_clock_gate``, named ``u_<group>_gate``, with ``scan_en`` on
its test input. The enable is true in every cycle in which a register of
the group loads. Where it is wider than a register's own condition, the
register keeps that condition as a hold, so every register loads in exactly
the cycles in which it loaded in release 1.4. Every enable comes from
registers through at most three gate levels, because the gate latches it
while the clock is low and its clock arrives ahead of the registers' clocks.

The shared products and the pass-10 pipeline of the sums are the exception.
In release 1.4 they load in every cycle, but only a pass or a pass-10
carrier uses their values, so their gates open only while a pass runs or a
carrier is in them, and the registers hold in between. Each gate clocks the
operand registers and both stages of their multipliers, so every product
forms on one clock.

.. list-table::
   :header-rows: 1
   :widths: 20 24 20 36

   * - Gate
     - Registers
     - Load condition
     - Enable
   * - ``u_symbol_gate``
     - ``sym`` (20)
     - ``pass_request``
     - ``pass_request``
   * - ``u_header_gate``
     - ``header_info`` (27)
     - ``pass_start``
     - ``pass_start``
   * - ``u_map_write_gate``
     - ``write_count`` (48), ``tone_map_wdata`` (5), ``tone_map_wmask`` (6)
     - ``tone_map_write``
     - ``tm_wr_req & tone_map_open & ~est_busy``
   * - ``u_chan_write_gate``
     - ``chan_est_wdata`` (64)
     - ``write_step``
     - ``est_busy & pass_cycle[0]``, the enable of ``u_odd_gate``
   * - ``u_snr_data_gate``
     - ``slot_snr_wdata`` (10), ``slot_snr_wmask`` (7)
     - ``snr_write_step``, ``clear_step``
     - ``(est_busy & pass_cycle[0] & update_estimate) | snr_clear_busy``
   * - ``u_accumulate.u_sums_gate``
     - ``error_sum`` (36), ``gain_sum`` (42)
     - ``valid[7]``
     - ``valid[7]``
   * - ``u_correction.u_tau_gate``
     - ``tau`` (24)
     - ``divide_done``
     - ``divide_done``
   * - ``u_correction.u_offset_gate``
     - ``offset_symbol`` (8), ``offset_kick`` (24), ``offset_delta`` (24)
     - ``tau_valid``
     - ``tau_valid``
   * - ``u_correction.u_delta_gate``
     - ``delta_previous`` (24)
     - ``tau_valid``, clear on ``taken & first_of_frame``
     - ``tau_valid | (taken & sym.first_of_frame)``
   * - ``u_correction.u_divider.u_divide_gate``
     - ``remainder`` (42), ``quotient`` (24), ``negative``, ``overflow``
     - ``start``, ``busy``
     - ``taken | busy``
   * - ``u_products_gate``
     - ``u_products`` operands (99) and the stages of its three
       multipliers (252)
     - Every cycle
     - ``est_busy | (|p10_tag[10:1]) | p10_out_valid | valid[1] | valid[2]``
   * - ``u_accumulate.u_pipeline_gate``
     - ``carrier`` (43), ``z_real``, ``z_imag`` (34), ``error`` (18),
       ``gain`` (16) and the stages of its three multipliers (205)
     - Every cycle
     - ``p10_out_valid | (|valid[6:1])``

The counts are flip-flops after synthesis. The tone-map enable leaves out
``p10_issue``, which comes back through the FFT, and the slot check. The
divider's enable takes ``taken`` rather than ``start``, because ``start``
waits on the 42-bit test of ``den``.

The carrier reader and pass 10 work while ``est_busy`` is low, so no gate
depends on ``est_busy`` alone. The reader's path (``chan_est_addr``,
``staged_tag``, ``staged_valid``) and the hand-over (``p10_tag``) stay on
``clk``, and the sums have their own gate on the carriers that reach them.
The following registers also stay on ``clk``:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Registers
     - Count
     - Reason
   * - ``u_accumulate.valid``
     - 7
     - The valid chain of pass 10, which drives both pipeline enables and
       must shift in zeros
   * - Pin enables, ``pass_start``, ``pass_done``, ``product_add``, the read
       tags and valids, ``tau_valid``, ``offset_valid``, the divider's
       ``done``
     - 29
     - Load in every cycle
   * - Addresses, ``pass_cycle``, ``est_busy``, ``signs_state``,
       ``clear_carrier``, ``snr_clear_busy``, ``tone_map_open``,
       ``restart``, ``settle``, the divider's ``busy`` and ``step``
     - 79
     - Groups of fewer than 16 registers, which keep their hold

The products and pipeline registers are the only ones that differ from
release 1.4, and only while their gate is closed. Each of them is read
only by registers of the same two groups, by ``u_pass.y_re_d`` and
``chan_est_wdata`` in the pass, or by ``error_sum`` and ``gain_sum`` under
``valid[7]``. Every reader therefore sees the value of release 1.4. A product
in a cycle ``c`` is that of release 1.4 when the gate was open in
``c - 3`` to ``c - 1``. The pass latches ``y_re_d`` from its first cycle, and
the three cycles before it are covered by the hand-over tags and stage
valids of the last pass-10 carrier. This holds because ``fft_done`` comes at
most two cycles after the last pass-10 output (the FFT takes one), and you
must keep to that limit if you change the FFT.

The gates are closed whenever their events are absent. In the FFT window of
the workload no pass, pass-10 carrier, correction or tone-map write occurs,
so all twelve are closed and, with the pass and delay-line gates, 1,764 of
the 1,879 registers have no clock. In the estimator window
``u_chan_write_gate`` and ``u_snr_data_gate`` open in 517 of the 1,200
cycles, because the pass is that of an SNR symbol, and the products gate in
all but the last 74, through the last 89 pass-10 outputs and the pass. The
pipeline gate opens for 96 cycles, the sums gate for the last pass-10
carriers, and the symbol, header and divider gates for one cycle each.

If you change the condition on which one of these registers loads, you must
widen its gate's enable with it. The testbench's edge counts (below) show
where each gate opens.

Reference model and tests
-------------------------

``model/prx_model/estimator.py`` is the bit-exact model. An ``Estimator``
object holds the three memories, the write counts and ``delta_previous``.
``tone_map_write(slot, carrier, entry)`` and ``snr_clear()`` apply host
operations, and ``symbol(info, x, cfg)`` runs pass 10 and the pass of one
symbol and returns its header, its correction (or ``None``), ``num`` and
``den``. ``offset_sums(x)`` gives ``num`` and ``den`` alone, and
``offset_terms(x, h)`` the terms of one carrier.

Run ``tests/unit/estimator/run.sh``. It regenerates the vectors with
``tests/unit/estimator/make_vectors.py`` and compares them with the
committed ``tests/cases/estimator_*.hex``, lints the unit and builds the
testbench with Verilator, its assertions on, and the kit's SRAM models. It
runs the testbench with three random seeds, then once more with a corrupted
correction and a corrupted SNR word, which must both be reported, and once
with the pass-10 outputs 12 cycles after their issue, which must trip
``p10_output_latency``. Three more runs must fail the edge count below, one
that expects an extra edge of ``u_chan_write_gate`` (``+gate_skew=1``), one
built with the enable of ``u_symbol_gate`` tied high and one built with the
stage valids left out of the enable of ``u_products_gate``. It closes with
``estimator: N passed, N failed``.
Set ``BUILD_DIR`` to build somewhere other than ``build/unit_est``, and
``RTL_DIR`` to test a copy of the RTL other than ``rtl``.

The testbench runs 31 symbols (the last one 70 times) in six frames. Five
frames carry carriers near full scale, at rotation shifts of 0, 4, 12, 14
and 15, and one frame carries training and QPSK data at the training level of
a full-scale symbol with the reset values of ``ROTATE_SHIFT`` and
``OFFSET_GAIN``. Two of its data symbols test the band of the sums: one with
data only above carrier 127, which must give ``den = 0`` and no correction,
and one with data on carriers 120 to 135 alone. A model
of set B answers reads after three cycles, and a model of pass 10 issues the
carriers in butterfly order with random gaps, hands each over 11 cycles
after its issue and raises ``fft_done`` zero to two cycles after the last
output. After every pass it compares all 512 words of ``chan_est``
and ``slot_snr`` with the model. It also checks:

* the header at ``pass_done`` and the timing of ``pass_start``,
  ``est_busy`` and ``pass_done``;
* every correction, 36 cycles after ``fft_done``, and the absence of the
  others, including both clamps of ``tau``, a saturated integral, saturated
  parts of ``Z``, saturated ``m_k``, parts of ``Z`` that are zero, and
  ``den = 0``;
* random staged and SNR reads, including reads during pass 10, against the
  model's words, three cycles after the grant;
* the grant rules, and no tone-map acknowledge from the first pass-10 issue
  to ``pass_done``, with writes arriving in the gap, during pass 10 and in
  mid-pass;
* an SNR clear that pauses across a pass, and accumulators that saturate at
  1,023;
* the clock edges of every gate of Clock gating, in each of three phases.

The pass phase runs from the cycle of ``fft_done`` to the last cycle of
``est_busy``, pass 10 from the start of the pass-10 model to the cycle before
``fft_done``, and the gap covers the rest. Each edge is counted in the phase
of the cycle whose enable it takes. The testbench forms the expected edges
from its own pass timing, requests and vectors, and requires the exact count
in every phase:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Gate
     - Expected edges
   * - ``u_symbol_gate``
     - One per pass, in the cycle of ``fft_done``
   * - ``u_header_gate``
     - One per pass, in the next cycle
   * - ``u_map_write_gate``
     - One per cycle with ``tm_wr_req`` while the map is open and no pass
       runs. That is one per acknowledged write, and at most one more per
       pass 10 for a request that meets its first issue
   * - ``u_chan_write_gate``
     - 517 per pass, in the odd pass cycles
   * - ``u_snr_data_gate``
     - One per odd pass cycle of an SNR symbol and one per cycle of
       ``snr_clear_busy``, a cycle with both counting once
   * - ``u_accumulate.u_sums_gate``
     - One per pass-10 carrier, seven cycles after its hand-over, so 512 per
       symbol over pass 10 and the pass
   * - ``u_correction.u_tau_gate``
     - One per correction, 34 cycles after ``fft_done``
   * - ``u_correction.u_offset_gate``
     - One per correction, 35 cycles after ``fft_done``
   * - ``u_correction.u_delta_gate``
     - One per correction, 35 cycles after ``fft_done``, and one 8 cycles
       after the ``fft_done`` of a ``first_of_frame`` symbol
   * - ``u_correction.u_divider.u_divide_gate``
     - One 8 cycles after every ``fft_done``, and 25 more per division
   * - ``u_products_gate``
     - One per cycle of the pass and of ``fft_done``, 1,036 per pass, and
       one per pass-10 cycle with an issue in the ten cycles before, an
       output, or an output in the two cycles before. None in the gap
   * - ``u_accumulate.u_pipeline_gate``
     - One per cycle with a pass-10 output in it or in the six cycles
       before, 518 to 3,584 per pass 10. None in the gap

It also checks the totals of the run against the number of passes,
corrections, frame starts, acknowledged writes, SNR passes and clears.

``tests/unit/estimator/synth.sh`` synthesizes the unit and the slot timer
with Yosys at the slow corner, using the chip flow's ABC script, into
``build/unit_est/synth``, and times them with OpenSTA without wires, at
1 ns of outside delay on every port. It fails if either unit misses the core
clock. The estimator maps to 16,965 cells, of which the six multipliers are
about 8,900, and has 0.47 ns of setup slack. The worst path ends at
``chan_est_wdata``, from ``product_add`` through the shared adder and the
rotation's saturation.
Every clock-gate enable has more than 6 ns of slack. Forming both sums in pass 10 from decision-directed
terms costs 2,445 cells more than the estimate that compared the carriers
with the channel estimate alone and formed ``den`` in the pass. Forming ``Z``
from three products on the pass's multipliers saves the fourth 16 x 16
multiplier, about 1,600 cells, that the direct form would need.
