Framer
======

``prx_framer`` cuts the interpolator's sample stream into OFDM symbols. A frame
starts on the sample tagged with ``s_frame_start``, which is the first guard
sample of symbol 0. Every symbol is ``guard_len`` guard samples, which are
dropped, followed by 1,024 useful samples, which are written to the input
buffers. When the last useful sample is written, the framer hands the symbol
to the FFT with ``sym_ready`` and its description in ``sym_info``.

Ports
-----

All ports are synchronous to ``clk`` (``core_clk``). ``rst_n`` is the
datapath reset.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Bits
     - Function
   * - ``s_valid``, ``s_data``, ``s_ovr``
     - in
     - 1, 12, 1
     - Sample from the interpolator, at most one every 4 cycles, with its
       overrange flag
   * - ``s_frame_start``
     - in
     - 1
     - With ``s_valid``, marks the first guard sample of a frame
   * - ``guard_len``
     - in
     - 10
     - Guard samples per symbol, 246 to 1,023 in use
   * - ``symbols_per_frame``
     - in
     - 8
     - Symbols per frame, 0 acts as 1
   * - ``training_log2``
     - in
     - 2
     - The first ``2**training_log2`` symbols of a frame are training symbols
   * - ``impulse_level``, ``impulse_count``
     - in
     - 12, 10
     - Impulse detection, see below
   * - ``gain_acked``, ``slot``
     - in
     - 5, 3
     - AFE gain and mains slot, reported per symbol
   * - ``afe_rst_busy``
     - in
     - 1
     - AFE soft reset in progress, abandons the frame
   * - ``frame_active``
     - out
     - 1
     - A frame is being received
   * - ``sym_boundary``, ``sym_next_index``
     - out
     - 1, 8
     - The last useful sample of a symbol was received, with the index of
       the next symbol
   * - ``ib_wr_en``, ``ib_wr_addr``, ``ib_wr_data``
     - out
     - 1, 10, 16
     - Input buffer write, address ``j`` and data ``{sample, 4'b0000}``
   * - ``sym_ready``, ``sym_info``
     - out
     - 1, 22
     - A complete symbol is in the input buffers, with its description
   * - ``scan_en``
     - in
     - 1
     - Test input of the clock gates

Frames and symbols
------------------

While no frame is active, the framer ignores samples until one arrives with
``s_frame_start``. That sample starts the frame, and ``frame_active`` rises.
The framer then counts ``guard_len`` guard samples, starting with the tagged
one, and 1,024 useful samples, and repeats this for every symbol. Useful
sample ``j`` (0 to 1,023) is written to the input buffer at address ``j``.

After the last useful sample of symbol ``symbols_per_frame - 1``,
``frame_active`` falls and the framer waits for the next tagged sample. A tag
during an active frame is ignored, and that sample is counted as usual. With
``guard_len`` at 0 the tagged sample is useful sample 0.

.. list-table:: When the settings take effect
   :header-rows: 1

   * - Setting
     - Taken
   * - ``guard_len``, ``symbols_per_frame``, ``training_log2``
     - At the tagged sample, for the whole frame
   * - ``impulse_level``
     - For every useful sample
   * - ``impulse_count``
     - At the end of every symbol
   * - ``gain_acked``, ``slot``
     - At useful sample 0 of every symbol

The framer registers ``guard_len``, ``symbols_per_frame`` and
``impulse_level`` once before use, so a change must be at least one cycle
old when the sample that needs it arrives. Each symbol carries its frame's
``training_log2`` in ``sym_info`` through the FFT to the estimator, so you can
write ``FRAME`` for the next frame while symbols of the last one are still
being transformed or estimated.

Impulse detection
~~~~~~~~~~~~~~~~~

A useful sample is an impulse sample if ``s_ovr`` is set or its magnitude
``|x|`` is at least ``impulse_level``. The magnitude of -2,048 is 2,048. A
symbol has its impulse flag set if ``impulse_count`` is not 0 and the symbol
has at least ``impulse_count`` impulse samples. An ``impulse_count`` of 0
turns the flag off.

Symbol description
~~~~~~~~~~~~~~~~~~

``sym_info`` has the type ``sym_info_t`` of ``prx_pkg``. For symbol ``n`` of a
frame it holds:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Value
   * - ``training_log2``
     - 21:20
     - ``training_log2`` taken at the frame's tagged sample
   * - ``first_of_frame``
     - 19
     - ``n == 0``
   * - ``training``
     - 18
     - ``n < 2**training_log2``
   * - ``first_training``
     - 17
     - ``n == 0``
   * - ``index``
     - 16:9
     - ``n``
   * - ``gain``
     - 8:4
     - ``gain_acked`` at useful sample 0
   * - ``slot``
     - 3:1
     - ``slot`` at useful sample 0
   * - ``impulse``
     - 0
     - Impulse flag

Timing
------

Cycle c is the cycle in which a sample is on ``s_valid``.

.. list-table::
   :header-rows: 1

   * - Output
     - Cycle
   * - ``ib_wr_en`` with address and data
     - c + 1
   * - ``frame_active`` rises at a tagged sample
     - c + 1
   * - ``sym_boundary`` with ``sym_next_index`` after the last useful sample
     - c + 1
   * - ``frame_active`` falls after the last symbol of a frame
     - c + 1
   * - ``sym_ready`` with ``sym_info``
     - c + 4, three cycles after ``sym_boundary``

``sym_boundary`` also comes after the last symbol of a frame, so
``sym_next_index`` is then ``symbols_per_frame``. The three cycles between
``sym_boundary`` and ``sym_ready`` compute the magnitude and the impulse
count of the last sample. The FFT reads the input buffers only after
``sym_ready``, by which time the last write has reached the macro.

AFE reset
---------

While ``afe_rst_busy`` is high, the framer takes no samples. If a frame is
active, ``frame_active`` falls in the next cycle and the incomplete symbol is
dropped without ``sym_boundary`` or ``sym_ready``. A symbol whose last useful
sample was already received still gets its ``sym_ready``, and symbols handed
to the FFT go on. A new frame starts only at a tagged sample that arrives
while ``afe_rst_busy`` is low.

Clock gating
------------

Four register groups run on gated clocks. Each gate is a ``prx_clock_gate``
with ``scan_en`` on its test input, and its enable is true in every cycle in
which a register of its group loads. Every enable is a single register or an
AND of registers.

.. list-table::
   :header-rows: 1
   :widths: 16 42 24 18

   * - Gate
     - Registers
     - Enable
     - Edges
   * - ``u_sample_gate``
     - Position (``guard_left``, ``useful_index``, ``useful_final``,
       ``symbol_index``, ``symbol_final``), ``ib_wr_addr``, ``ib_wr_data``,
       ``symbol_gain``, ``symbol_slot`` (60)
     - ``s_valid``
     - One per sample
   * - ``u_frame_gate``
     - ``frame_guard``, ``frame_last_index``, ``frame_training_log2`` (20)
     - ``starting``
     - One per frame start
   * - ``u_symbol_gate``
     - ``sym_next_index``, ``finished_index``, ``finished_training``,
       ``finished_training_log2``, ``finished_gain``, ``finished_slot`` (27)
     - ``s_valid & frame_active & useful_final & ~afe_rst_busy``
     - One per symbol end
   * - ``u_info_gate``
     - ``sym_info`` (21)
     - ``count_last``
     - One per ``sym_ready``

The counts are flip-flops after synthesis. Every load condition of the sample
group (``accepted``, ``useful``, ``starting`` and ``symbol_end``) implies
``s_valid``, and those registers keep their conditions inside the gate.
``symbol_end`` reaches ``guard_empty`` and ``guard_setting_zero`` through
``useful``, which is too deep for a gate enable, so ``u_symbol_gate`` opens
on every sample that can end a symbol and its registers keep
``symbol_end`` as a hold. Within a frame the last useful sample always finds
``guard_empty`` set, so the gate opens exactly once per symbol.

Within a frame ``u_frame_gate`` stays closed, ``u_symbol_gate`` and
``u_info_gate`` open once per symbol, and ``u_sample_gate`` is closed between
samples, about four cycles in five. These registers stay on ``clk``:

- ``guard_setting``, ``guard_setting_zero``, ``last_index_setting`` and
  ``level_setting``, which load in every cycle.
- The impulse pipeline (``sample_*``, ``magnitude*``, ``count_last``),
  ``ib_wr_en``, ``sym_boundary`` and ``sym_ready``, which load in every
  cycle.
- ``hit_count`` (11) and ``frame_active``, groups too small for a gate.
- ``frame_guard_zero`` and ``guard_empty``, which reset to 1. In RTL
  simulation a register behind a closed gate takes its asynchronous reset
  only from a falling edge of ``rst_n``, and the chip testbench holds
  ``rst_n`` low from time zero, so on a gated clock they would read 0 until
  their first load.

Reference model and tests
-------------------------

``model/prx_model/framer.py`` is the bit-exact model. ``framer(stream,
config)`` returns the symbols handed to the FFT, each with its 1,024 samples
and ``sym_info`` fields. ``framer_trace`` also returns, for every input
sample, the write, the boundary and ``frame_active`` after it. A stream is a
list of sample events, ``{"abandon": True}`` for an ``afe_rst_busy`` pulse
and ``{"config": {...}}`` for a register change.

Run ``tests/unit/framer/run.sh`` to check the vectors against the model, build
the testbench with Verilator and run it. It closes with ``framer: N passed, N
failed``. The stream in ``tests/cases/framer_*.hex`` covers six frames: guard
lengths of 0, 5, 17, 246, 300 and 1,023, settings changed during a frame, a
stray tag, an abandon in a useful part and in a guard, ``symbols_per_frame``
at 0, all training depths used, and impulse counts just below and at the
threshold. The testbench checks every write, boundary and ``frame_active``
one cycle after its sample, and every ``sym_ready`` three cycles after its
boundary with the symbol's samples and ``sym_info``. It also counts the edges
of each gated clock between and within frames and requires exactly one edge
per sample, per frame start, per symbol end and per ``sym_ready``. A corrupted
trace, a corrupted ``sym_info`` and a run that expects one ``u_symbol_gate``
edge too many (``+miscount=symbol``) must each be caught. The script also
lints the unit with ``verilator --lint-only -Wall``.
``tests/unit/framer/synth.sh``
synthesizes the unit at the slow corner and times it with OpenSTA without
wires.
