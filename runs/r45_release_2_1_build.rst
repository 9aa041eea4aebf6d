Release 2.1 layout with the reset and clock tree repairs
=======================================================

Runs r45 and r46 built release 2.1 again, with the far-side soft-reset
repair, the output FIFO's write-side reset and the tree stage's gate-pin
repair, on 8 threads on 25 December. r45 ran ``make signoff`` in a clean
clone of commit 8f7aec5 with an empty build folder, from synthesis to the
own checks. Its sign-off failed ``electrical`` on two routed nets. Commit
fe07950 taught the ECO stage to buffer such nets, and r46 ran ``make
signoff`` in a clean clone of that commit on a copy of r45's build folder up
to the routed database. The content stamps showed only the ECO's inputs
changed, so r46 built the ECO, the final stage and the GDS again and judged
them.

Clock insertion
---------------

r44 missed the insertion limit (3.678 ns against 3.5). The tree stage's
first half was run again on r44's placement, up to the balancing, and the
mean arrival of every branch was printed at the slow corner. One gated
branch led all others by 0.77 ns::

  BRANCH 3.845   978 u_core.u_fft.u_pipe_gate.u_gate sg13g2_slgcp_1
  BRANCH 3.080    89 u_core.u_interpolator.u_horner3_gate.u_gate sg13g2_slgcp_1
  BRANCH 2.691  1754 clkbuf_regs_0_ sg13g2_buf_16

Every ungated branch and SRAM was then delayed to 3.845 ns. The capture
clock of a pipe register shows why the gate was late::

     4    0.143    0.244    0.818    2.373 ^ clkbuf_leaf_12_core_clk_tap/X (sg13g2_buf_4)
     1    0.065    0.415    0.517    2.890 ^ u_core.u_fft.u_pipe_gate.u_gate/GCLK (sg13g2_slgcp_1)
     2    0.107    0.075    0.300    3.190 ^ clkbuf_0_u_core.u_fft.pipe_clk/X (sg13g2_buf_16)

The tree builder had clustered the gate's clock pin with three other pins on
a leaf ``sg13g2_buf_4`` at the end of a 0.143 pF wire, and below the gate
its subtree has six buffer levels for 978 registers. Since commit 52d782b
the tree stage drives every gate's clock pin from an ``sg13g2_buf_16`` and
moves the latest gate's pin up the ``core_clk`` tree while its branch leads
every other by more than the balance tolerance. On r44's placement the
balance target fell from 3.845 to 2.923 ns, and the register branch took 2
balance buffers instead of 9. In r45::

  Clock tree: 13 buffers that drive clock gates upsized to sg13g2_buf_16
  Clock tree: u_core.u_fft.u_pipe_gate.u_gate moves from clknet_leaf_12_core_clk_tap to clknet_1_0_0_core_clk_tap (3.322 ns against 2.867 for the next branch)
  Clock tree: u_core.u_fft.u_pipe_gate.u_gate moves from clknet_1_0_0_core_clk_tap to clknet_0_core_clk_tap (2.958 ns against 2.867 for the next branch)
  Clock tree: round 1 puts 1 buffers before clkbuf_regs_0_/A (1762 sinks, 2.718 ns against 2.885)
  check_clock_insertion: insertion from 2.159 ns to 2.676 ns against at most 3.500 ns

The hold repair after the tree found 4,094 endpoints and added 560 buffers,
against 9,171 and 955 in r42. The routed skew across the gates' boundaries
fell from -0.350 to +0.127 ns (r44) to -0.132 to +0.082 ns at slow.

Slew on two routed nets
-----------------------

r45's sign-off failed one check::

  FAIL  electrical   25 of 28 items passed, 223 s
        fail slew/func/slow_1p08V_125C: 7 pins over; worst u_core.u_fft.u_twiddle.twiddle_im[10]$_DFF_P_/D 3.785 ns (at most 2.507), _085619_/Y 3.777 ns (at most 2.507)

The two nets are driven by an ``sg13g2_xnor2_1`` of the FFT twiddle logic,
placed 300 um from its flop, and an ``sg13g2_nand3_1`` with loads 250 um
away. The ECO stage saw both (32 pins over after its sizing, 25 of them pad
pins that sign-off does not judge), but it only upsizes drivers, and
neither cell has a larger size. Since fe07950 such a net gets an
``sg13g2_buf_8`` beside its driver, which the ECO legalizes and routes with
its other new cells. On r45's routed database the stage printed::

  ECO: _025980_ driven by sg13g2_xnor2_1 buffered by eco_slew_buffer_023985 for its slew
  ECO: _038994_ driven by sg13g2_nand3_1 buffered by eco_slew_buffer_123986 for its slew

r45's sign-off
--------------

As printed by ``make signoff`` at 8f7aec5::

  SIGNOFF FAIL prx_chip (not signed off): 27 passed; failed: electrical; open: routing, record; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PARTIAL prx_chip_est (not signed off): 5 passed; ...
  SIGNOFF FAIL prx_chip-release_1_4 (not signed off): 0 passed; failed: rtl; ...
  own-checks: 6 passed, 0 failed
  scan hold: worst 0.040 ns at fast_1p32V_m40C on the sign-off extraction
  scan hold: worst 0.380 ns at slow_1p08V_125C on the sign-off extraction

The comparison with release 1.4's RTL failed on items that the soft-reset
repair changes by design: ``afe_gain`` at the outputs, whose pad registers
now clear synchronously, and the resets of 15 registers (pads, far
synchronizers, the output FIFO's write side). Its registers and macros items
found 1,360 registers and 195 macro inputs, against 1,001 and 16 in r42, and
that rise was not split by cause. Rows for each now stand in
``signoff/pending``. ``make lockstep`` compares both RTLs register by
register and passes 32 of 32 runs with its listed differences.

r46's sign-off
--------------

r46's ECO buffered the two nets as above, and its estimate after routing
showed only the 25 pad pins over the slew limit. As printed by ``make
signoff`` at fe07950::

  PASS  electrical   28 of 28 items passed, 226 s
  SIGNOFF OPEN prx_chip (not signed off): 28 passed; open: routing, record; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PARTIAL prx_chip_est (not signed off): 5 passed; ...
  own-checks: 6 passed, 0 failed
  check_clock_insertion: insertion from 2.159 ns to 2.676 ns against at most 3.500 ns
  scan hold: worst 0.040 ns at fast_1p32V_m40C on the sign-off extraction
  scan hold: worst 0.380 ns at slow_1p08V_125C on the sign-off extraction

``routing`` is the 'tool:' row, with the same 50 pad nets. ``record`` stays
open because ``runs/signoff.csv`` holds release 2.0's figures. Within
``make signoff`` the release 1.4 comparison printed ``SIGNOFF FAIL
prx_chip-release_1_4``, since r46's checkout lacked the new rows; run again
at main's pending rows on r46's floorplan netlist, it printed ``SIGNOFF
PARTIAL prx_chip-release_1_4 (not signed off): 0 passed; open: rtl``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r44
     - r46
   * - Setup, slow, func and capture
     - +0.198 ns
     - +0.166 ns
   * - Hold, fast
     - +0.028 ns
     - +0.034 ns
   * - Scan-in hold, fast / slow
     - +0.053 / +0.372 ns
     - +0.040 / +0.380 ns
   * - ``core_clk`` insertion from the pad, slow
     - 2.258 to 3.678 ns
     - 2.159 to 2.676 ns
   * - Routed skew across gate boundaries, slow
     - -0.350 to +0.127 ns
     - -0.132 to +0.081 ns
   * - Power, FFT window / estimator window
     - 75.13 / 68.06 mW
     - 73.99 / 66.95 mW
   * - Clock tree power, FFT window
     - 16.35 mW
     - 15.08 mW
   * - IR drop, FFT / estimator window
     - 0.32% / 0.33%
     - 0.33% / 0.34%
   * - Supply EM, worst share of the derated limit
     - 66.5%
     - 54.5%
   * - Clock slew at typical
     - 69.7 ps
     - 68.9 ps
   * - Utilization after the tree and repair
     - 62.6%
     - 62.2%
   * - Synthesized cells, registers
     - 63,576, 7,716
     - 63,528, 7,726
   * - Coverage, lines and branches
     - 99.0%, 96.3%
     - 99.0%, 95.9%
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

Setup lost 0.032 ns against r44. The worst path was not traced. Branch
coverage fell by 0.4 points, and the branches newly missed were not listed.

Not run
-------

- No ``make signoff`` of release 2.1 has run at a single commit from an
  empty build folder to the end with every check passing. r45 is that run at
  8f7aec5, and r46 repeats its last stages at fe07950.
- ``runs/signoff.csv`` was not recorded (``signoff run --record``), since a
  second whole sign-off run would not have ended before the landing.
- The release run (``--release``), ``make views``, ``make views-check``,
  ``make check-pad-order`` and ``make spare-access`` were not run.
- The 1,360 registers and 195 macro inputs of the release 1.4 comparison
  were not split by cause.
