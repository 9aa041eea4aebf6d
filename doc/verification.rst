Verification
============

The chip is verified at its pins by one self-checking testbench,
``tb/prx_chip_tb.sv``, written from the Interface document and the timing in
the Specification. It drives the three clocks, the AFE samples,
``zc_in`` and the host's configuration packets, and it compares every word
that leaves on the host link with the output of the chip model. Each run
reads its stimulus and expected output from ``tests/cases/bench_*.hex``,
which ``tests/gen_bench_cases.py`` generates. The unit benches under
``tests/unit`` check each unit against its own model and are not described
here.

Reference model
---------------

``model/prx_model/chip.py`` chains the bit-exact unit models: DC removal,
correlator with its delay and frame tag, interpolator with the corrections
applied at symbol boundaries, framer, FFT, estimator with its memories and
write counts across symbols, and the packet fields of the host link. It is a
function of the captured samples and the register settings alone. Because the
re-arm points and the sample-offset corrections depend on later stages, the
model repeats the chain until frame ends and corrections no longer change.
Three inputs that depend on time in the chip are given to it by the generator:
the mains slot seen with each sample (from the slot timer model and the
bench's ``zc_in`` edges), the samples lost to a reset, and the number of zero
samples captured before a stream starts.

``model/prx_model/transmitter.py`` makes the AFE streams in floating point:
the preamble (``CORR_TAPS`` samples of the preamble signs), training symbols
that carry ``T_k`` on carriers 0 to 511, data symbols, the cyclic prefix, a
short multipath channel, white noise, a sample-clock offset by windowed-sinc
resampling, impulses, and 12-bit quantization with ``afe_ovr`` on clipped
samples. ``CORR_TAPS`` and both sign sequences are taken from
``rtl/prx_pkg.sv``.

The generator runs the model on each stream with 0, 1, 3 and 17 zero samples
in front and rejects a case whose expected output depends on that number. It
also rejects a case in which a symbol's first useful sample reaches the framer
within 60 core cycles of a slot change, a reset case whose second part
depends on where the chip resumes sampling, a datapath reset that falls
within 120 samples of either end of a symbol packet's tracked part, where
the truncation report is not defined, and a detection that peaks more than
4 samples from the end of a sent preamble.

Every run receives at the reset value of ``THRESHOLD`` (0x80), which keeps
noise between frames from starting a frame at 32 taps, except ``registers``,
which sets 0xA0.

Testbench
---------

Clocks and pins
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Driven or sampled
   * - ``core_clk``
     - Period from ``+period_ns`` (8.333 ns), first rising edge at 1.3 ns
   * - ``afe_clk``
     - 40 ns, first rising edge at 3.1 ns
   * - ``host_clk``
     - 40 ns, first rising edge at 17.9 ns, held low while a run stops it
   * - ``afe_data``, ``afe_ovr``
     - Changed 9 ns after the rising edge of ``afe_clk``
   * - ``host_din``, ``host_din_valid``
     - Changed 7 ns after the rising edge of ``host_clk``
   * - ``zc_in``
     - Changed 9 ns after a rising edge of ``afe_clk``, or in ``reset_pin`` on
       a falling edge of ``core_clk``
   * - ``host_dout``, ``host_dout_valid``, ``host_frame_start``
     - Sampled on the falling edge of ``host_clk``
   * - ``afe_gain``, ``afe_rx_en``
     - Sampled on the falling edge of ``afe_clk``
   * - ``rst_n``
     - Low for the first 200 ns, and in ``reset_pin``
   * - ``test_mode``, ``scan_en``
     - Held low

The core clock is not a multiple of the 40 ns clocks, so its phase against
them sweeps through a full cycle about every 200 us. Sample ``i`` of a stream
is driven after ``afe_clk`` edge ``S + i`` and captured at edge ``S + i + 1``,
where ``S`` is the start cycle given in the case. The bench drives zeros
before and after the stream.

The scaled mains period is 14,000 ``afe_clk`` cycles (560 us, about 67,200
core cycles), just above the slot timer's debounce of 65,536 cycles, with
``zc_in`` high for half of it. Only ``registers`` and ``tone_map`` drive
``zc_in`` while symbols arrive. ``reset_pin`` drives it only after its last
symbol, and the other runs leave it low, so in those runs the mains period
stays invalid and every symbol is in slot 0.

Cases
~~~~~

Each run has three files named after the run (``bench_RUN_script.hex``,
``bench_RUN_expect.hex``) or after the stream it shares
(``bench_STREAM_samples.hex``).

- The script starts with the run's settings, the ``zc_in`` toggle cycles and
  a list of samples that the run puts over the shared stream (impulses and
  overrange flags). A program follows: register writes and reads with their
  expected values (some also with an ideal value and a tolerance), tone-map
  loads and writes, SNR reads with the expected 64-bit word, raw packets to
  be dropped, the spacing of tone-map or other packets, waits for a cycle or
  a packet word, soft and pin resets, stops of ``host_clk``, soft resets with
  ``host_clk`` or ``afe_clk`` stopped, ``zc_in`` levels set a number of core
  cycles after the last release of ``rst_n``, and pin checks.
- The samples file holds 16 samples of 12 bits per line.
- The expected file holds, for each symbol packet, header word 0, the symbol
  number and flags, the stream positions of its first useful sample and of
  the sample that releases its last useful sample from the interpolator, and
  the two link words of every carrier in the run's superset of active
  carriers. The bench builds the packet from the tone map that the header's
  write count names, so a symbol can be checked against any map version.

Checks
~~~~~~

Every check prints an ``ERROR`` line, and a run ends with ``BENCH PASS`` only
if none was printed. The bench stops after 20 errors, and a watchdog ends a
run that outlives its case's time limit with ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Check
   * - Symbol packets
     - Every word against the model, in order. Header word 0 exactly (bits
       1:0 zero), the truncation flag against the bench's own record of the
       previous packet, header word 1 against the expected symbol number, and
       the last flag on the last active carrier only. A symbol may be missing
       or cut only where the case marks it. A symbol packet counts as
       truncated when a link or datapath reset clears the pins before the
       ``host_clk`` edge after its last word. The bench takes the first fall
       of ``host_dout_valid`` after the ``SOFT_RESET`` write, with the packet
       still open, as the reset. A packet that ends while the bench waits for
       that is an error of the case, because the bench cannot tell from the
       pins whether the report is a cut.
   * - Tone-map count
     - The count in header word 1 must name a map version of the symbol's
       slot whose active carriers are those in the packet. Writes completed
       4,400 core cycles after the sample that releases the symbol's last
       useful sample must be in it, and writes completed after 5,400 must not.
   * - Gain field
     - Equal to ``afe_gain`` at the capture of the symbol's first useful
       sample, and ``afe_gain`` unchanged through the useful part.
   * - Latency
     - Header word 0 at most 6,650 core cycles after the capture of the sample
       that releases the symbol's last useful sample (6,600 cycles from the
       interpolator, with 50 for the sample FIFO and the bench's sampling).
   * - Replies
     - Header and value of every register and SNR reply, at most one symbol
       packet between a read and its reply, no reply without a read, and no
       reply to a read that was dropped or cut off by a reset. A read that
       names an ideal value and a tolerance must also lie within it.
   * - Host link timing
     - Outputs change only at rising edges of ``host_clk``, soft resets
       included (only ``rst_n`` may change them between edges), no
       ``host_frame_start`` without ``host_dout_valid``, no word outside a
       packet, no unknown value after reset.
   * - ``afe_gain``, ``afe_rx_en``
     - Change only at rising edges of ``afe_clk``, soft resets included, no
       change at all from before a datapath soft reset to the end of its
       checks (``afe_gain`` only while automatic gain control is off), values at the
       points the script names, under automatic gain control steps of one at
       least ``CORR_TAPS`` - 2 cycles apart.
   * - ``irq``
     - Low whenever ``IRQ_ENABLE`` is 0, and at the script's points high or
       low as ``IRQ_STATUS`` and ``IRQ_ENABLE`` give.
   * - During ``rst_n``
     - All outputs low at once and while it is held.
   * - End of run
     - Every expected packet received and the last complete, no stray packet
       for 8,000 more core cycles.

Throughput and power windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``FIGURE symbol_cycles`` is the mean number of core cycles between header
word 0 of consecutive symbols of one receive frame, taken from symbol 1 of
each frame on, so that neither the preamble nor the first symbol counts.
``workload`` prints it, and ``guard264`` prints the same figure as
``symbol_cycles_guard264``. Both runs fail on a missing or truncated symbol
and on a spacing above 6,200 cycles.

``workload`` marks two power windows of 1,200 core cycles on symbol 4 of its
second frame. That symbol is a training symbol after the first of its frame,
so its estimator pass updates ``chan_est`` and writes ``slot_snr``. The FFT
window starts 1,000 cycles after the capture of the sample that releases the
symbol's last useful sample, inside passes 2 to 10 (532 to 5,320 cycles),
while the link sends the previous packet, which lasts about 4,925 cycles with
all carriers active. The estimator window starts 1,150 cycles before the
symbol's header word 0. The pass lasts at most 1,100 cycles and its header
leaves within the output FIFO's crossing latency, so the window holds the
whole pass, the end of pass 10 and the start of pass 1 of the next symbol.
The carrier reader is stopped during the pass, so the host reads ``GUARD``
and ``FRAME`` 14 times from 1,085 samples after the symbol's last sample, and
the replies keep the link busy until shortly before the header.

The run fails in any of these cases:

- The marked header word 0 is not that of a training symbol after the first
  of its frame (bit 12 set, bits 13 and 11 clear).
- The FFT window starts before cycle 532 or ends after cycle 5,320 of the
  symbol, or after the estimator window starts.
- The link leaves a ``host_clk`` cycle of the FFT window without a word.
- The link idles for more than 32 ``host_clk`` cycles in the estimator window
  before the marked header.

.. list-table::
   :header-rows: 1

   * - Figure
     - Window
   * - ``fft_window_start_ns``, ``fft_window_end_ns``
     - FFT passes 2 to 10, link draining
   * - ``est_window_start_ns``, ``est_window_end_ns``
     - Estimator pass of a training symbol with correlator, interpolator,
       FFT pass 1 and register replies on the link

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - Run
     - What it does
     - Against
   * - ``workload``
     - Two back-to-back frames of eight training symbols (``FRAME``
       0x0308) at guard 246, all 512 carriers active, noise and multipath,
       register reads through the marked estimator pass. Throughput figure
       and power windows.
     - Specification, Symbol timing and throughput
   * - ``guard264``
     - One frame of five symbols at guard 264, all carriers active.
     - Specification, Symbol timing and throughput
   * - ``registers``
     - Reset value of every register and of unused addresses, write and
       read-back of every writable field with four patterns, writes to
       read-only registers, ``afe_gain`` following ``GAIN``, nine kinds of
       dropped packet, ``DROP_COUNT``, W1C and ``irq``, the SNR-clear
       interrupt, the ignored bits of the carrier bit 8 nibble, a second read
       dropped while a reply waits behind a symbol packet, SNR replies,
       ``FRAME_COUNT``, ``STEP_DELTA``, ``MAINS_PERIOD`` and ``STATUS``. One
       frame at guard 300 with ``DC_SHIFT`` 8 and ``ROTATE_SHIFT`` 3.
     - Interface, Registers, Reply packets, Host link input
   * - ``reset_afe``
     - AFE soft reset 300 samples after the transmitter stops in the middle
       of a frame: pins cleared and restored to the held gain, the completed
       symbols still sent, the incomplete one dropped, a read in the first
       allowed cycle, busy flags, reset-done interrupt, then a new frame.
     - Interface, Resets
   * - ``reset_link``
     - Link soft reset in the middle of a symbol packet with a reply pending:
       the packet is cut, ``TRUNC_COUNT`` is 1, ``IRQ_STATUS`` bit 3 is set
       and the next header has bit 10 set, the reply is dropped and
       ``DROP_COUNT`` stays 0, ``host_dout_valid`` stays low, the next symbol
       is sent.
     - Interface, Resets
   * - ``reset_core``
     - Datapath soft reset while a packet is sent and the next symbol is in
       the FFT: the packet is cut and counted as truncated, that symbol is
       dropped, ``afe_gain`` and ``afe_rx_en`` do not change, write counts
       return to 0, the next frame matches the model with the tone map and DC
       loop kept and its first header has bit 10 set.
     - Interface, Resets
   * - ``reset_tail``
     - The ``reset_link`` run with ``TRUNC_COUNT`` read after its reset, then
       a link soft reset 16 words before the end of the 402-word packet of
       symbol 1 of the last frame, after its last word has entered the output
       FIFO: the packet is cut, the next header has bit 10 set,
       ``TRUNC_COUNT`` is 2 and ``IRQ_STATUS`` bit 3 is set again. The bench
       requires the cut in the packet's last 32 words.
       ``design.json`` lists it in place of ``reset_link``, because the
       sign-off takes at most 12 runs.
     - Interface, Symbol packet and Resets
   * - ``reset_pin``
     - ``rst_n`` low for 1 us in mid-traffic: outputs low, a read command held
       on ``host_din`` across the release does not start a packet, the ``ID``
       read 8 ``host_clk`` cycles after the release, ``DROP_COUNT`` 0, the
       registers set again, then a frame. ``zc_in`` is held high across the
       release and rises again 65,600 core cycles after it, which puts the
       period at 65,599 cycles, so ``MAINS_PERIOD`` reads 0x0400 and a first
       edge taken one cycle early makes it 0x0401.
     - Interface, Resets
   * - ``host_stop``
     - ``host_clk`` stopped for 1,250 cycles after word 20 of a packet: the
       packet is truncated, the next header has bit 10 set, ``TRUNC_COUNT``
       is 1, ``IRQ_STATUS`` bit 3 and ``irq`` are set, the following symbols
       match. In the second frame ``host_clk`` stops with 20 words of symbol
       0's packet left, so that symbol 1's header and first words enter
       behind it, until symbol 2's pass cuts symbol 1. After the restart
       ``IRQ_STATUS`` bit 3 is cleared and a link reset starts 19 to 51
       ``core_clk`` edges after the launch of symbol 0's last word, while
       symbol 1 drains: ``TRUNC_COUNT`` is 2, bit 3 and ``irq`` stay clear.
       Then a link reset in the middle of a packet of the last frame, which
       brings ``TRUNC_COUNT`` to 3 and sets ``IRQ_STATUS`` bit 3 and ``irq``
       again. Last, the same stop and reset in symbol 2 of that frame without
       a whole packet ahead: the pass counts the cut (4) and the reset adds
       nothing.
     - Interface, Symbol packet and Where requests meet
   * - ``reset_stop``
     - Two frames of three symbols at guard 264, all carriers active. A link
       soft reset in the last packet of the first frame and a datapath soft
       reset in the last packet of the second, each with ``host_clk``
       stopped 2 and 3 cycles after the write's last nibble for 3,000 and
       5,000 core cycles. After the restart no word may appear on the link
       except a packet that starts with its header.
     - Interface, Resets
   * - ``reset_afe_stop``
     - AFE soft reset with ``afe_clk`` stopped 2 ``host_clk`` cycles after
       the write's last nibble for 3,000 core cycles, with receive on and no
       stream. After the restart ``afe_gain`` and ``afe_rx_en`` must clear
       and come back to the held gain. An old sample of the sample FIFO
       that reaches the core leaves no mark on the pins, so the bench does
       not check for one.
     - Interface, Resets
   * - ``tone_map``
     - Six slot maps loaded, ``zc_in`` running. Four single writes that
       complete before pass 10, in it, in the estimator pass and after it,
       then 120 writes at 24 ``host_clk`` cycles apart while symbols arrive,
       17 of them to slot 6 and dropped. Every packet must match one map
       version and its count, SNR replies of six carriers. In the estimator
       hold of the last symbol of the first frame, a tone-map write followed
       by 20 writes of ``AGC_HIGH`` and ``AGC_LOW`` at 8 ``host_clk`` cycles
       apart, against the 16 that the interface requires. The input FIFO
       takes the held write and 15 register writes, the last five are dropped
       and counted in ``DROP_COUNT``, and the read-back shows the kept writes
       applied in order.
     - Interface, Tone map and Where requests meet
   * - ``impulse``
     - Bursts over the stream of ``tone_map``, two frames of six symbols
       with two training symbols each, with ``DC_SHIFT`` 0: 20 clipped
       samples in a training symbol, 11 in a data symbol, 30 in a guard,
       overrange flags alone on ordinary samples, and twelve samples at the
       impulse level and at one below it. Symbol and carrier erasures against
       the model.
     - Interface, Symbol packet, Framer, Impulse detection
   * - ``offset``
     - Two frames of 20 symbols, two training and 18 QPSK, the first
       received with a sample clock 80 ppm slower than the transmitter's and
       the second 80 ppm faster, each through its own line, with the
       sample-offset loop on at the reset value of ``OFFSET_GAIN``, then a
       third frame without offset at an RMS of 30 instead of 500. All 512
       carriers are active, so the packet reader takes cycles from FFT
       pass 10. ``STEP_DELTA`` read in the middle of symbol 18 of the first
       two frames against the model and against the value that cancels the
       offset. Every packet depends on the corrections being in use from the
       first guard sample of symbol n+2, and the last symbol of each frame
       must meet the latency bound.
     - Specification, Sample-offset deadline
   * - ``gain``
     - Automatic gain control from gain 16, with the limits 4,000 and 100
       scaled by ``CORR_TAPS`` / 64: a quiet lead that steps it to 31,
       a frame, a stronger frame straight after it, a loud gap that steps it
       to 0, a frame, a silent gap and a weak frame. Pins at 31 and 0 before
       the first and third frame, header gain against the pins.
     - Interface, AFE interface

In symbol 18 of ``offset`` the loop has settled, and ``STEP_DELTA`` reads
0xFFFA and 0x0005 where 0xFFFB and 0x0005 cancel the offsets. ``STEP_DELTA`` holds bits 23:8 of ``delta``, one step for about
15 ppm, so the read must lie within one step of the ideal value rounded to
the nearest step. The offsets stay at 80 ppm, inside the 270 ppm that the
loop pulls in from the start of a frame (Estimator, Loop gains), which
``tests/offset_loop.py`` finds with data on every carrier.

Running the bench
-----------------

The sign-off command takes at most 12 runs, the ones that ``design.json``
lists. ``training_weight`` and ``stale_correction`` stand in
``tests/bench_extra_runs.txt`` instead. ``tests/run_bench.sh`` and the
lockstep bench run them with the 12, and CI runs them by name
(``make ci-chip-runs``), on the RTL only, since the gate-level runs of
sign-off take the 12.

The cases are committed. After a change to the models, the transmitter or a
run, write them again with numpy installed::

   python3 tests/gen_bench_cases.py            # every run
   python3 tests/gen_bench_cases.py offset     # one run

The cases of ``reset_tail`` come from their own script, which builds them
with the classes of ``tests/gen_bench_cases.py`` and shares the samples of
``reset_link``::

   python3 tests/unit/host_link/make_chip_case.py

Build the bench with Verilator and run it from the project's root::

   tests/run_bench.sh                          # the runs listed in design.json
   tests/run_bench.sh reset_core tone_map      # named runs
   tests/run_bench.sh --self-test              # damaged cases that must fail

The script reads the RTL file list from ``design.json``, builds in
``build/bench`` with four threads, takes the I/O pad and SRAM models from
``$PDK_ROOT`` (the SRAMs with ``FUNCTIONAL``) and the clock gate from
``tests/sg13g2_slgcp_1.v``, because Verilator does not accept the kit's
cell with its timing checks. It prints each run's verdict, time and FIGURE
lines, and leaves the logs in ``build/bench``. The self-test damages a
carrier word, a header's slot field, an expected register value, a tone-map
load bit, the ``host_clk`` stop time and the ideal value of the first
``STEP_DELTA`` read in ``offset``, each in a copy of the cases, and requires
every one of those runs to fail. The damaged ideal value is 0xFFFF instead of
0xFFFB, so the read of 0xFFFA still matches the model and fails only the
tolerance check.

For the project's sign-off, list the runs in ``design.json`` as
``+test=workload`` to ``+test=gain`` and run
``signoff run signoff/prx_chip.toml --only design,bench``.

Results
-------

The runs below were made with Verilator 5.046 on the RTL at the time this
page was written. The 12 runs take about 8 s together.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Seconds
     - Figures
   * - ``workload``
     - pass
     - 0.6
     - ``symbol_cycles`` 6096
   * - ``guard264``
     - pass
     - 0.3
     - ``symbol_cycles_guard264`` 6183
   * - ``registers``
     - pass
     - 0.5
     -
   * - ``reset_afe``
     - pass
     - 0.5
     -
   * - ``reset_link``
     - pass
     - 0.5
     -
   * - ``reset_core``
     - pass
     - 0.6
     -
   * - ``reset_pin``
     - pass
     - 0.6
     -
   * - ``host_stop``
     - pass
     - 0.6
     -
   * - ``tone_map``
     - pass
     - 1.2
     -
   * - ``impulse``
     - pass
     - 0.5
     -
   * - ``offset``
     - pass
     - 1.9
     -
   * - ``gain``
     - pass
     - 0.5
     -

Mutants
-------

The sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic, and a mutant is caught when a bench run fails. With 32 taps,
before the burst in ``tone_map``, the ``zc_in`` edge in ``reset_pin`` and the
weak frame with every carrier active in ``offset`` were added, it caught 27 of
30 and 18 of 20. Release 1.4 caught 29 of 30 and 20 of 20 (r39). Release 2.0
caught 30 of 30 and 17 of 20 (r41), and release 2.1 catches 29 of 30 and 17
of 20 (r42), against the bars of 26 and 14. Release 2.1's survivor of the
whole set holds ``valid[6]`` at 0 in the estimator accumulator's pipeline
enable, and the estimator unit bench catches it (see *Control mutants behind
gates and resets* below). The draw
follows each expression's text, and the new gates and enables moved the
control draw onto three mutants that the locked chip bench cannot show (see
*Control mutants behind gates and resets* below). The table gives the
mutants of release 1.4's draws that needed a new run or survived.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Mutant
     - Run that catches it
   * - ``u_in_fifo.wr_full`` stuck at 0
     - ``tone_map``. The burst behind the held tone-map write overfills the
       input FIFO, so the late packets are written over queued entries
       instead of being dropped, and ``DROP_COUNT`` and the read-back differ.
   * - ``u_zc_sync.stage1`` of the slot timer never reset
     - ``reset_pin``. With ``zc_in`` high at the release, the first edge is
       taken one cycle early and ``MAINS_PERIOD`` reads 0x0401.
   * - ``valid[7]`` stuck at 1 in the ``error_sum`` logic of the estimator
     - ``offset``. With every carrier active the packet reader leaves gaps in
       pass 10, the mutant adds a stale product in each gap to ``num``, and
       the corrections and packets change.
   * - ``low_difference[22]`` inverted in the divider's ``fits``
     - ``offset``. In the weak frame ``den`` is about 2^25, so the upper 21
       bits of the trial remainder and of ``den`` are often equal, and the
       mutant then takes the wrong quotient bit.
   * - ``magnitude_useful`` of the framer never reset
     - None, because no input reaches it (see below).

``magnitude_useful`` is loaded from ``sample_useful``, which is reset, in
every cycle. Without its own reset it differs from the design only at the
first clock edge of a reset, where it can let ``hit_count`` count one more
sample. ``hit_count`` has no reset and is restarted at the first useful sample
of every symbol (``magnitude_first``), while the reset abandons the symbol in
progress and clears ``count_last``. The extra count is therefore overwritten
before ``sym_info.impulse`` reads it, and no output can show the mutant.

Control mutants behind gates and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three control mutants of release 2.0 survive the chip bench, because no run
of the locked bench reaches a state in which they differ. The unit benches
have a test for each, and ``tests/unit/control_mutants/run.sh`` builds the
register bench, the crossing bench (``tests/unit/frontend/crossings.sh``)
and the estimator bench on a clean copy of the RTL, and the benches listed
for each mutant on that mutant's copy. It fails unless the clean copy passes
all three and every mutant fails one, and a bench that cannot be built or
gives no verdict counts as an error, never as a catch.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mutant
     - Why the chip bench misses it
     - Test that catches it
   * - Write strobe held at 1 in the decode of ``erasure_enable``
     - Outside a write, the configuration gate opens only at the first edge
       after reset, when the decoder's address is 0, or with ``scan_en``
       high
     - Register bench, strobe low: reset is released with each of the 256
       addresses on the bus, then every address is driven with the strobe low,
       gates closed and with ``scan_en`` high, and no register may change
       (``CONTROL reads 0008 after rst_n``)
   * - First stage of the correlator's ``u_ack_sync`` never reset
     - ``rst_n`` clears the AFE's acknowledge at the same moment as
       ``por_n``, so the first stage samples only 0 during reset
     - Crossing bench, ``handshake``: every acknowledge, one held high through
       the release of ``por_n`` among them, loads ``gain_acked`` at exactly the
       third core edge. ``sync`` checks the module alone.
   * - ``wr_full`` of the sample FIFO stuck at 0
     - The correlator reads faster than the AFE writes, so the FIFO never
       fills while the core clock runs
     - Crossing bench, ``sample_fifo``: with the reader held and later the
       core clock stopped, full rises at exactly 16 words, later samples are
       lost, and the 16 stored words come out in order
       (``wr_full is 0 with 16 words held``)

The script also holds ``valid[6]`` at 0 in the enable of
``u_accumulate.u_pipeline_gate``, release 2.1's survivor, and runs the
estimator bench on that copy. The gate then misses the edge six cycles after
every pass-10 output that no other output follows within six cycles (the last
carrier of each pass 10 among them), and the bench's edge count of the gate
catches it with every seed. The run at commit ed65ec3 printed 4 of 4 caught
with the design passing.

The script confines the second mutant to the correlator's instance with a
copy of the synchronizer module, and the third to the FIFO with 13-bit words
and 16 entries, which is the sample FIFO. Another copy leaves every
synchronizer's first stage without reset, and ``sync`` catches it. The first
two tests set up states that a user does not create in normal operation
(``scan_en`` high while the bus carries an address, an acknowledge held high
through reset), and they check rules of the Registers and Front end unit
pages, not the chip's outputs.

Truncation tracker
~~~~~~~~~~~~~~~~~~

The sign-off's draw of 50 mutants over the whole RTL seldom lands on the few
lines that follow a symbol packet until its last word is read, so the host
link unit bench has mutants of its own there.
``tests/unit/host_link/mutants.sh`` builds the bench on a copy of the RTL with
each one and fails when a verdict differs from the one it lists or a copy
cannot be run. It takes about 8 minutes, which is too long for CI, so you run
it by hand after a change to the tracker or to ``prx_async_fifo``.

The run at commit 86b9018 printed 11 of 12 caught, with the design passing and
every verdict as listed. The mutant of ``wr_empty`` survives and is listed as
surviving. The tracker compares the read pointer with ``packet_end_ptr`` and
every instance of ``prx_async_fifo`` leaves ``wr_empty`` open, so no port can
show the mutant.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Mutant
     - First case that catches it
   * - ``packet_draining`` left out of ``reset_cut``
     - Link reset at word 32 from the end, no pulse
   * - ``packet_draining`` cleared by ``drain_seen[2]``
     - Link reset sampled at c1 + 6, no pulse
   * - ``packet_draining`` cleared by ``drain_seen[0]``
     - Link reset sampled at c1 + 6, no pulse
   * - ``packet_draining`` never set at ``packet_end``
     - Link reset at word 32 from the end, no pulse
   * - ``packet_draining`` not cleared while ``running`` is 0
     - Link reset at word 32 from the end, 67 pulses
   * - ``drain_seen`` loaded without ``packet_read``
     - Link reset at word 16 from the end, no pulse
   * - ``drain_seen`` shifted towards bit 0
     - Link reset sampled at c1 + 6, no pulse
   * - ``packet_read`` compares ``fifo_read_ptr`` with ``fifo_wr_ptr``
       instead of ``packet_end_ptr``
     - Link reset at the second word of a register reply queued behind the
       packet, one pulse where none is expected. The reset during the reply
       written at c1 + 2 catches it as well.
   * - ``packet_end_ptr`` never loaded
     - Link reset sampled at c1 + 6, no pulse
   * - ``wr_ptr_next`` driven from ``wr_ptr_gray`` instead of
       ``wr_ptr_gray_next``, one word short of the packet's end
     - Link reset sampled at c1 + 6, no pulse
   * - ``wr_empty`` compared with ``wr_ptr_gray`` instead of
       ``wr_ptr_gray_next``
     - None, listed as surviving
   * - ``packet_draining``, ``packet_end_ptr`` and ``drain_seen`` reset by
       ``core_rst_n`` instead of ``por_n``
     - Link reset at word 32 from the end, no pulse, because the reset clears
       ``packet_draining`` before the tracker samples it

What is not checked
-------------------

- ``afe_gain`` does not scale the samples, so the gain loop is checked on a
  stream whose level does not follow it. Because the phase of the gain loop's
  windows depends on how many zero samples the chip captured before the
  stream, a header's gain may differ by one step from the model's, and it is
  checked exactly against ``afe_gain`` instead.
- A symbol whose first useful sample reaches the framer within 60 core cycles
  of a slot change is not generated, so slot changes at the framer's sampling
  point are not tested. A missing or bouncing ``zc_in`` is not tested.
- A tone-map write completed between 4,400 and 5,400 core cycles after a
  symbol's releasing sample may or may not be in that symbol's map.
- ``STATUS`` is read only while the chip is idle, and the busy flags during a
  pass are not checked.
- Tone-map writes streamed at 16 ``host_clk`` cycles, which the input FIFO
  does not absorb, are not tested. The full input FIFO is reached only with
  register writes behind one held tone-map write. Several soft resets at once
  are not tested.
- A link or datapath reset in the few ``core_clk`` cycles after the host
  samples a packet's last word is not tested at the pins, since the bench
  cannot see it there. The host link unit bench places it on both sides of
  the boundary. A reset just after a header has entered the output FIFO is
  not tested.
- ``reset_pin`` relies on ``rst_n`` keeping the SRAM contents (Interface,
  Resets) and does not reload the tone map.
- Test mode and scan are not exercised, and ``CORR_TAPS`` is checked only at
  its current value.
- Verilator has two states, so the checks for unknown outputs act only in a
  four-state simulator or in gate-level runs.
- The bench checks that the chip matches the model. Apart from ``STEP_DELTA``
  in ``offset``, whether the estimates are good is a property of the model
  and is not judged here.
