FFT
===

``prx_fft`` transforms each symbol of 1,024 real samples into 1,024 complex
carriers. It is a radix-2 decimation-in-frequency FFT with natural-order input
that computes one butterfly per cycle. A symbol takes ten passes of 512
butterflies. Pass 1 reads the input buffers ``ibuf0`` and ``ibuf1``, and the
passes then alternate between two sets of memories, A (``fft_a0``,
``fft_a1``) and B (``fft_b0``, ``fft_b1``). The result is left in set B, where
the estimator reads it.

The unit owns the ports of all six memories. The framer's sample writes reach
``ibuf0`` and ``ibuf1`` through the FFT's pin registers, and so do the
estimator's reads of set B. Every multiply goes through ``prx_mult``.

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
   * - ``ib_wr_en``, ``ib_wr_addr``, ``ib_wr_data``
     - in
     - 1, 10, 16
     - Framer sample write. Address bit 9 selects ``ibuf1``, bits 8:0 the row
   * - ``sym_ready``, ``sym_info``
     - in
     - 1, 22
     - The input buffers hold a complete symbol, with its description
   * - ``ibuf0_*``, ``ibuf1_*``
     - out, in
     - 512x16
     - Input buffer wrapper ports (``en``, ``we``, ``addr``, ``wdata``,
       ``wmask`` out, ``rdata`` in)
   * - ``fft_a0_*`` to ``fft_b1_*``
     - out, in
     - 512x32
     - Set A and set B wrapper ports, the same signals
   * - ``est_busy``
     - in
     - 1
     - The estimator is reading set B. Holds the start of pass 2
   * - ``est_b_rd_en``, ``est_b_rd_addr``
     - in
     - 1, 10
     - Estimator read of set B at a 10-bit address
   * - ``est_b_rd_data``
     - out
     - 32
     - Read data, three cycles after the request
   * - ``p10_grant``
     - in
     - 1
     - Pass 10 may issue a butterfly in this cycle
   * - ``p10_issue``, ``p10_issue_carrier``
     - out
     - 1, 9
     - A pass-10 butterfly is issued, with its kept carrier
   * - ``p10_out_valid``, ``p10_out_carrier``, ``p10_out_data``
     - out
     - 1, 9, 32
     - The top output of a pass-10 butterfly, with its carrier
   * - ``fft_done``, ``fft_info``
     - out
     - 1, 22
     - One-cycle pulse after the last write of pass 10, with the symbol's
       ``sym_info``
   * - ``fft_busy``
     - out
     - 1
     - High from the cycle after ``sym_ready`` to the cycle of ``fft_done``
   * - ``scan_en``
     - in
     - 1
     - Test input of the clock gates

A complex word is 32 bits, ``{re[15:0], im[15:0]}``, both parts in two's
complement.

Algorithm
---------

Pass ``s`` (1 to 10) has the span ``h = 512 >> (s - 1)``. Butterfly ``b`` (0
to 511) of the pass combines addresses ``p`` and ``q``:

.. code-block:: text

   j = b mod h        g = b div h
   p = 2 g h + j      q = p + h
   t = j * 2^(s-1)    (twiddle index, 0 to 511)

The butterflies of a pass are issued in order of ``b``. Pass 1 reads ``x[i]``
from ``ibuf0`` row ``i`` and ``x[i + 512]`` from ``ibuf1`` row ``i``. The
input buffer holds ``{sample, 4'b0000}``, which becomes the real part, and the
imaginary part is 0.

.. list-table::
   :header-rows: 1

   * - Pass
     - Reads
     - Writes
   * - 1
     - ``ibuf0``, ``ibuf1``
     - A
   * - 2, 4, 6, 8, 10
     - A
     - B
   * - 3, 5, 7, 9
     - B
     - A

Carrier ``k`` ends at address ``bitrev10(k)`` of set B.

Banking
~~~~~~~

In sets A and B, address ``a`` (10 bits) is placed in bank ``parity(a)``, the
XOR of its ten bits, at row ``a[9:1]``. Bank 0 is ``fft_a0`` or ``fft_b0`` and
bank 1 is ``fft_a1`` or ``fft_b1``. The two addresses of a butterfly differ in
one bit, so they always lie in different banks, and each pass reads two words
and writes two words every cycle without a conflict. The top address ``p`` has
the parity of ``b``.

Butterfly arithmetic
--------------------

The top operand is ``a = (ar, ai)``, the bottom operand ``b = (br, bi)``, all
16-bit. The results are exact integer operations, with ``>>>`` an arithmetic
shift:

.. code-block:: text

   P.re = (ar + br + 1) >>> 1            (17-bit sum, result fits 16 bits)
   P.im = (ai + bi + 1) >>> 1
   dr = ar - br                          (17 bits)
   di = ai - bi
   pr = dr * wr - di * wi
   pi = dr * wi + di * wr
   Q.re = sat16((pr + 32768) >>> 16)
   Q.im = sat16((pi + 32768) >>> 16)

``sat16`` clamps to -32,768 to 32,767. ``P`` is written back to address ``p``
and ``Q`` to address ``q``. Every pass multiplies by the twiddle factor,
including pass 10, where ``t`` is 0 and ``W = (32767, 0)``.

Saturation needs a difference of nearly full scale in both parts at a
twiddle angle near 45 degrees. No output of the test symbols saturates, so
the butterfly test covers it with chosen operands.

Twiddle factors
~~~~~~~~~~~~~~~

.. code-block:: text

   wr = floor( 32767 * cos(2 pi t / 1024) + 0.5)
   wi = floor(-32767 * sin(2 pi t / 1024) + 0.5)

The table ``prx_fft_cos_rom`` holds the 257 values of the first quarter wave,
``C[u]`` for ``u = 0`` to 256. ``scripts/gen_twiddle.py`` generates it and
checks that the folding below gives the formula for every ``t``:

.. code-block:: text

   t <= 256:  wr =  C[t]         wi = -C[256 - t]
   t >  256:  wr = -C[512 - t]   wi = -C[t - 256]

Run ``python3 scripts/gen_twiddle.py --check`` to compare the committed table
with the formula.

Schedule
--------

Stage 0 is the cycle in which the read request of a butterfly is in the
memory pin registers. The request registers drive the wrapper ports with no
logic in between, and every multiplier takes its operands from a local
register after the wrapper's read register.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Stage
     - Read and write path
     - Twiddle path
   * - -2
     - Issue counter ``b`` and pass, ``p10_issue``
     -
   * - -1
     - Rows for both banks, set, bank of the top operand
     - Index ``t``
   * - 0
     - Read request in the pin registers
     - Index ``t``, delayed
   * - 1
     - Memory access
     - Index ``t``, delayed
   * - 2
     - Read data in the wrapper register
     - Folded table indices
   * - 3
     - Operand registers, after the set and bank select
     - Table values
   * - 4
     - ``P`` (sum with the rounding carry), differences ``dr``, ``di``
     - ``wr``, ``wi``
   * - 5
     - Multiplier partial products
     -
   * - 6
     - Products
     -
   * - 7
     - High halves summed, carries of the low halves with the rounding half
     -
   * - 8
     - ``pr``, ``pi`` rounded, write rows
     -
   * - 9
     - Write request in the pin registers (saturation and bank select in
       front), ``p10_out_*``
     -

The pass pipeline is p = 9 cycles from read request to write request. A pass
lasts 512 + p = 521 cycles from its first read request to its last write
request, and the next pass issues its first read request in the cycle after
that last write request.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - ``sym_ready``
     - r
   * - First issue of pass 1
     - r + 1
   * - First read request of pass 1
     - r + 3
   * - Last write request of pass 10
     - r + 3 + 10 x 521 - 1 = r + 5,212
   * - ``fft_done``
     - r + 5,213

The FFT of one symbol takes 5,213 cycles when pass 10 is never held, within
the limit of 5,320. ``fft_busy`` is high from cycle r + 1 to cycle r + 5,213.

Pass-2 interlock
~~~~~~~~~~~~~~~~

Pass 2 is the first pass of a symbol that writes set B. The FFT decides to
start it in the cycle in which the last butterfly of pass 1 reaches stage 7.
If ``est_busy`` is high in that cycle, the FFT waits, and pass 2 issues its
first butterfly in the cycle after the first cycle with ``est_busy`` low. At
guard lengths of 246 samples or more this never waits.

Pass-10 hand-over
-----------------

In pass 10 the span is 1, butterfly ``b`` combines ``p = 2b`` and
``q = 2b + 1``, and its top output ``P`` is carrier ``k = bitrev10(2b)``,
which is always below 512. The estimator uses these carriers while they are
written.

#. A pass-10 butterfly is issued only in a cycle with ``p10_grant`` high. In
   that cycle ``p10_issue`` is 1 and ``p10_issue_carrier`` is ``k``. A cycle
   with ``p10_grant`` low is a bubble, and the stages after issue carry a
   valid bit.
#. Eleven cycles after issue, in the cycle in which the write request of the
   butterfly is in the pin registers of set B, ``p10_out_valid`` is 1,
   ``p10_out_carrier`` is ``k`` and ``p10_out_data`` is ``P``.

Outputs come in issue order, and at most 11 butterflies are between issue and
output. ``p10_issue`` depends combinationally on ``p10_grant``.

Estimator reads of set B
------------------------

A request with ``est_b_rd_en`` high in cycle c gives ``est_b_rd_data`` in
cycle c + 3 (``B_READ_LATENCY``). Address ``a`` is read from bank
``parity(a)`` at row ``a[9:1]``, and only that bank is enabled. The data is
selected from the two wrapper read registers without a further register.

The FFT owns set B from the cycle after it decides to start pass 2 up to the
cycle of the last write request of pass 10. Reads are taken in every other
cycle, including the cycle of ``fft_done``. A read while the FFT owns set B
is lost.

Input buffer writes
-------------------

A framer write in cycle c is in the pin registers in cycle c + 1, and the
macro is written at the end of that cycle. A framer write wins over a pass-1
read of the same cycle. Pass 1 runs within the guard of the next symbol, so
the two never meet at supported guard lengths.

Conditions that never occur
---------------------------

Each of these is checked by an assertion in ``prx_fft``. The synthesis flow
ignores the assertions.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Condition
   * - ``sym_ready_while_busy``
     - ``sym_ready`` while ``fft_busy`` is high
   * - ``framer_write_meets_read``
     - Framer write and pass-1 read in the same cycle
   * - ``estimator_read_while_owned``
     - ``est_b_rd_en`` while the FFT owns set B
   * - ``set_a_read_meets_write``, ``set_b_read_meets_write``
     - A read and a write request of one set in the same cycle

Clocks and reset
----------------

Every register runs on ``clk``, most of them behind one of the clock gates
of the next section. The registers on the pipeline clock,
``ibuf_write_data``, the memory addresses and ``estimator_select`` have no
reset. All other registers are reset by ``rst_n``.

The write data registers drive both sets, because only one set is written at
a time. The write masks are tied high.

Clock gating
------------

Each gate is a ``prx_clock_gate`` with ``scan_en`` on its test input. Its
enable is true in every cycle in which a register of its group loads, so the
registers load in exactly the cycles in which they would load with a hold
multiplexer. Every enable comes from registers through at most one gate
level.

.. list-table::
   :header-rows: 1
   :widths: 18 40 22 20

   * - Gate
     - Registers
     - Enable
     - Edges
   * - ``u_pipe_gate``
     - Datapath (978): read rows, set and bank, twiddle path, butterfly
       with its four multipliers and their operand registers, write rows,
       write data, ``p10_out_carrier`` and ``p10_out_data``
     - ``busy``
     - Every cycle from r + 1 to ``fft_done``
   * - ``u_sequence_gate``
     - Issue and write counters (20): ``issue_active``, ``issue_index``,
       ``next_pending``, ``write_index``
     - ``sym_ready | issue_active | next_pending | stage_valid[7]``
     - 5,211 per symbol without waits
   * - ``u_info_gate``
     - ``fft_info`` (22)
     - ``sym_ready``
     - One per symbol
   * - ``u_ibuf_data_gate``
     - ``ibuf_write_data`` (12)
     - ``ib_wr_en``
     - One per framer write

The counts are flip-flops after synthesis. The counters load on
``sym_ready``, ``issue_fire``, ``start_next``, ``pass_draining`` and
``stage_valid[7]``, and each of these needs one of the four enable terms.
``u_sequence_gate`` therefore runs from ``sym_ready`` until the last
butterfly of pass 10 reaches stage 7, in cycle r + 5,210. Each cycle in which
pass 2 waits for ``est_busy`` (``next_pending`` high) and each pass-10 cycle
without ``p10_grant`` adds one edge. A bubble in the eight cycles before the
last issue of pass 10 takes that edge away again, because it leaves a hole
in ``stage_valid[7]`` while the pipeline drains. The counters keep their own
load conditions inside the gate.

``u_pipe_gate`` cannot close any sooner, because its registers load in every
cycle of ``busy``. The multipliers stay on it with their operand registers and
both stages, so that no multiply path runs between two clock subtrees.

These registers stay on ``clk``:

- The pin registers of all six memories, ``estimator_select``,
  ``read_valid``, ``stage_valid``, ``final_write``, ``fft_done`` and
  ``p10_out_valid``, which load in every cycle. The set B addresses and
  enables and ``estimator_select`` also serve the estimator's reads while
  the FFT is idle.
- ``busy`` and ``b_owned``, single registers with their own hold.
- ``issue_pass`` and ``write_pass``, which reset to 1. In RTL simulation a
  register behind a closed gate takes its asynchronous reset only from a
  falling edge of ``rst_n``, and the chip testbench holds ``rst_n`` low from
  time zero, so on a gated clock they would read 0 until the first symbol.

The counters save nothing in passes 2 to 10, where the FFT runs in every
cycle, and their gate pays off only while the FFT waits between symbols.
``u_info_gate`` opens once per symbol, and ``u_ibuf_data_gate`` is closed
between framer writes, about five cycles in six.

Reference model and tests
-------------------------

``model/prx_model/fft.py`` is the bit-exact model. ``fft_1024(samples)``
takes 1,024 12-bit samples and returns 1,024 ``(re, im)`` integer pairs in
carrier order, and ``butterfly(top, bottom, t)`` gives one butterfly.

Run ``tests/unit/fft/run.sh`` to check the table and vectors against their
generators, build the testbenches with Verilator and run them. It prints one
line per check and closes with ``fft: N passed, N failed``. The tests are:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Test
     - What it checks
   * - ``butterfly``
     - ``prx_fft_twiddle`` and ``prx_fft_butterfly`` against 2,604 model
       butterflies, every twiddle index and 137 saturating results
   * - ``lint``
     - ``verilator --lint-only -Wall`` on ``prx_fft`` and its submodules
   * - ``fft_nominal``
     - Eight symbols through the unit with the kit's SRAM models, set B read
       back through ``est_b_rd_*``, every ``p10_out_*`` word, ``fft_info``,
       ``fft_busy``, the pass pipeline, at most 5,320 cycles per symbol and
       the edges of the gated clocks
   * - ``fft_stress``
     - The same symbols with ``p10_grant`` low one cycle in four, scattered
       estimator reads and ``est_busy`` held 300 cycles past the read-back,
       so that pass 2 waits
   * - Bad inputs
     - A corrupted expected word, a framer write during pass 1, ``sym_ready``
       while busy, an estimator read while the FFT owns set B and one
       expected ``u_sequence_gate`` edge too many (``+miscount=sequence``)
       must each be caught

The testbench counts the edges of ``u_sequence_gate``, ``u_info_gate`` and
``u_ibuf_data_gate`` in two phases, from ``sym_ready`` to ``fft_done`` and
while idle, and requires the exact counts of Clock gating. While idle only
framer writes may clock a gate.

``tests/unit/fft/gen_vectors.py`` writes the vectors in
``tests/cases/fft_*.hex`` from the model. ``tests/unit/fft/synth.sh``
synthesizes the unit with its six memory wrappers at the slow corner and
times it with OpenSTA without wires.
