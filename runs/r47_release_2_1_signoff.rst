Release 2.1 sign-off from an empty build folder
===============================================

Runs r47 and r48 built release 2.1 with ``make signoff`` from a clean clone
and an empty build folder, each at one commit, on 8 threads on 25 December.
r47 recorded the sign-off figures in ``runs/signoff.csv``. r48 ran again at
the commit that holds that record, and is the run that the README's targets
and verdict lines name.

Since fc658c4, ``make signoff SIGNOFF_RECORD=--record`` passes ``--record``
to the whole sign-off run, so that one run both judges the layout and
renews the record. No stage input changed after fe07950, the commit of r46.

r47 at fc658c4
--------------

``make signoff SIGNOFF_RECORD=--record`` ran from 05:56 to 08:38 UTC.
Synthesis to GDS took 108 minutes (the tree 10, global route 20, detailed
route 34, the ECO 25, the GDS 13). The whole sign-off run took 43
minutes, with the estimator window's run and the comparison with release
1.4's RTL beside it, and the power breakdown, the own checks, the scan hold
report and the gate skew report 11 more. The final DEF equals r46's byte for byte, every flow
report up to the final stage is equal, and every sign-off figure equals
r46's. The build repeats exactly at 8 threads.

Its verdict::

  FAIL  record       0 of 1 items passed, 0 s
        fail pending/*: nothing fails under the pending row prx_chip:record: remove the row
  SIGNOFF FAIL prx_chip (not signed off): 28 passed; failed: record; open: routing; not applicable: frozen, rebuilt, levels, faults

The run wrote its figures to ``runs/signoff.csv``, so the record check had
nothing left to fail, and the sign-off command fails a pending row under
which nothing fails. The row had been kept for the run itself. Commit
626703f takes r47's ``runs/signoff.csv`` and removes the row. Every other
check passed, and ``routing`` is the 'tool:' row of the bond pads'
TopMetal2, which named the same 50 pad nets again.

r48 at 626703f
--------------

``make signoff SIGNOFF_RECORD=--record`` ran from 08:39 to 11:54 UTC, the GDS
written at 10:36. Synthesis to GDS took longer than in r47, because the
release run of r47 and the spare access trial ran beside it.

As printed by ``make signoff``::

  SIGNOFF OPEN prx_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PARTIAL prx_chip_est (not signed off): 5 passed; not run: lock, design, coverage, ...
  SIGNOFF PARTIAL prx_chip-release_1_4 (not signed off): 0 passed; open: rtl; not run: lock, design, bench, ...
  own-checks: 6 passed, 0 failed
  scan hold: worst 0.040 ns at fast_1p32V_m40C on the sign-off extraction
  scan hold: worst 0.380 ns at slow_1p08V_125C on the sign-off extraction

A recording run counts ``record`` as not applicable. r48 wrote
``runs/signoff.csv`` again, equal to r47's byte for byte, and the release run
below passed the record's 21 items against it.

The own checks are reset states, scan shift, supply EM, clock insertion,
trunk width and spare cells. Every figure equals r47's and r46's.

Release run and hand-off views
------------------------------

The release run ran on r47's build folder in its clone, brought to 626703f,
whose stage inputs are r48's. r48's final DEF, netlists and database equal r47's byte for byte. Its GDS holds the same 2,434,245 elements in each of its 321 cells, but the Metal5 fill cells write them in another order, so the two files differ in bytes and checksum (a one-off comparison of the sorted element lists, not a project check). The SPEF views differ only in their *DATE line.

``signoff run signoff/prx_chip.toml --release --out build/signoff/release
-j 4`` ran from 08:39 to 09:35 and printed::

  SIGNOFF FAIL prx_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The release bars allow no open item, so the 'tool:' row of ``routing``
fails there. The record passed 21 of 21 items against r47's figures.

``make views``, ``make views-check``, ``make check-pad-order``, ``make
spare-map``, ``make image-spares``, ``make image-routed`` and ``make
spare-access`` ran on r48's build folder after its whole sign-off run.
``make check-pad-order`` printed ``Pad order: reading build/flow/views/prx_chip.gds``, ``make spare-map``
found 1,292 spares with none used, and ``make spare-access`` printed
``Trial: 988 of 988 spare outputs reached, router violations 0``. ``make views-check`` read every view back with
every worst slack equal to the sign-off report's.

Figures that were not traced in r46
-----------------------------------

Setup fell from +0.198 ns (r44) to +0.166 ns. The worst path is the same
register pair in both runs, ``u_estimator.product_add`` into
``chan_est_wdata``. In r44 the capture clock reached its register 0.92 ns
before the launch clock, and in r46 only 0.36 ns before, since the tree
stage's repair lowered the ``core_clk`` insertion. The data path grew by
0.57 ns (6.79 to 7.36 ns), with a smaller launching flop
(``sg13g2_sdfrbpq_1`` for ``_2``). The flow's setup repair works until every
path has its margin (0.2 ns after the tree, 0.15 ns at global route) and
stops there, so the worst slack ends near that margin whatever the skew.
This reading rests on the two runs' worst-path reports in their excerpts.
No run tested it.

Branch coverage fell from 96.3% to 95.9%. r46 misses four branches that
r44 reached, and only those four: the ``test_mode`` arm of the
asynchronous reset multiplexers of ``afe_arst_n``, ``afe_fifo_arst_n``,
``tx_host_arst_n`` and ``tx_fifo_arst_n`` in ``prx_core``, which release 2.1
added for the soft-reset hold. The chip bench runs with ``test_mode`` at 0,
as it does for the three older multiplexers of the same kind, which are
missed in both runs.

The comparison with release 1.4's RTL finds 1,360 registers (r42: 1,001)
and 195 macro inputs (r42: 16). Split from its point list
(``rtl/points.txt`` of the comparison's run):

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Kind
     - r47 (r42)
     - Where
   * - Registers whose next state differs
     - 617 (587)
     - 603 in the estimator, 9 in the output packet side, the register
       copies of ``cfg_manual_gain``, ``cfg_rotate_shift``,
       ``cfg_kick_shift`` and ``cfg_training_log2``, and ``afe_gain_out``
   * - Registers without a partner
     - 743 (414)
     - 185 interpolator, 169 correlator, 158 estimator, 124 registers unit,
       50 FFT, 39 output packet side, 18 others; the 329 new ones are 124 of
       the registers unit, 74 of the estimator, 50 of the FFT, 39 of the
       output packet side and 42 others
   * - Macro inputs
     - 195 (16)
     - ``tone_map`` 58 ``A_BM`` and 25 ``A_DIN``, ``slot_snr`` 57 ``A_BM``
       and 50 ``A_DIN``, and 5 enables of ``fft_a0`` and ``fft_b0``
   * - Resets
     - 15 (0)
     - the pad registers ``host_dout_valid``, ``host_frame_start``,
       ``afe_rx_en`` and ``afe_gain_out``, both stages of ``u_afe_reset``,
       ``u_afe_fifo_reset`` and ``u_tx_host_reset``, the output FIFO's
       ``wr_ptr_bin``, ``wr_full`` and both pointer synchronizers, and
       ``u_host_tx.fifo_read_ptr``

The 15 resets are the repair's, by design. Why the comparison finds no
partner for 329 more registers, and for 179 more macro inputs, was not
traced register by register. The
lockstep bench compares every one of them in every core cycle of every chip
and unit run, and passes 32 of 32 runs with its listed differences.

Not run
-------

- The release run ran on r47's build folder, not r48's.
- No strict antenna deck was run on the GDS beyond the sign-off command's
  antenna check.
