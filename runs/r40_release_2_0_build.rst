Release 2.0 build
=================

r40 built release 2.0, the clock-gated all-layer revision of release 1.4, in
a clean clone of commit f16cca5 with an empty build folder on 8 threads. The
clone was brought forward twice with fixes of the tree stage (11299aa and
the trunk rule at the commit after it) and rebuilt from the tree on. ``make
gds`` took 60 minutes from the tree. ``make signoff`` then ran at 76e277b on
the same folder and rebuilt no stage, on 23 December from 14:28 to about
15:00 UTC.

Trunk stage
-----------

The first two attempts stopped in the trunk stage::

  Error: trunk.tcl, 308 Trunk: no clean route for core_clk_balance_1_0_1_net23133 to core_clk_balance_1_0_223135 among 60930 choices

Four balance buffers sat in front of the tap's register branch, and their
output nets had taken the trunk's rule from the tap net. The trunk stage
draws every ruled net with via stacks kept 0.42 um from every other trunk
net, and it found no path between two of the buffers, abutting in the first
attempt and four sites apart in the second. The trunk ends at the tap, so the
tree stage now takes the rule off those buffers' output nets and holds the
buffers FIRM, and the router draws them like the rest of the tree. The trunk
then held 7 nets, and the trunk width check passed.

Sign-off
--------

As printed by ``make signoff``::

  SIGNOFF FAIL prx_chip (not signed off): 27 passed; failed: crossings; open: routing, record; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PARTIAL prx_chip_est (not signed off): 5 passed; ...
  SIGNOFF PARTIAL prx_chip-release_1_4 (not signed off): 0 passed; open: rtl; ...
  own-checks: 6 passed, 0 failed
  scan hold: worst 0.104 ns at fast_1p32V_m40C on the sign-off extraction
  scan hold: worst 0.528 ns at slow_1p08V_125C on the sign-off extraction

- ``crossings`` failed on one unlisted crossing,
  ``u_core.u_host_tx.u_out_fifo.wr_ptr_bin[5]`` into its synchronizer.
  Synthesis merged the output FIFO's top binary write pointer bit with its
  equal Gray bit, as it already did in the other two FIFOs. The bit joined
  the synchroniser entry of ``signoff/prx_chip.toml``, and ``signoff run
  --only crossings`` on the same layout then printed ``PASS crossings 11 of
  11 items passed``. The whole run was not repeated.
- ``record`` stood open on its pending row, because ``runs/signoff.csv``
  still held r39's figures (power 107.72 mW against 73.251 mW, cell area
  and excepted endpoints). The file now holds r40's figures and the row is
  gone.
- ``routing`` is the 'tool:' row of the bond pads' TopMetal2, with the same
  50 pad nets as before.
- The estimator window's run passed its goals, 61.5 mW against 74.6 mW. The
  comparison with release 1.4's RTL stands open on its two listed rows
  (Specification, Checks).
- DRC with the density rules and LVS passed (1,607 s and 1,238 s).

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Group (mW)
     - r39, FFT window
     - r40, FFT window
     - r39, estimator window
     - r40, estimator window
   * - Ungated ``core_clk`` tree
     - 26.76
     - 7.83
     - 26.76
     - 7.83
   * - Gated subtrees, ``afe_clk`` and ``host_clk`` trees
     - 7.55
     - 6.73
     - 4.79
     - 6.52
   * - Registers
     - 33.39
     - 21.82
     - 28.88
     - 20.24
   * - Other logic
     - 11.95
     - 8.81
     - 6.71
     - 6.25
   * - SRAMs
     - 16.82
     - 16.82
     - 20.11
     - 20.11
   * - Pads
     - 11.25
     - 11.25
     - 0.56
     - 0.56
   * - Total
     - 107.72
     - 73.25
     - 87.81
     - 61.52

The whole tables by group, unit and clock tree are ``runs/power/r40_*``,
written by ``make power-breakdown`` beside r39's. The ungated tree fell by
18.9 mW, mostly from leaves of ``sg13g2_buf_4`` in place of
``sg13g2_buf_16``, and the registers by 11.6 mW in the FFT window and 8.6 mW
in the estimator window, from the gates. The trial estimate at global route
(73.8 and 62.1 mW) lay within 0.6 mW of these figures.

Figures against r39
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r39 (release 1.4)
     - r40 (release 2.0)
   * - Setup, slow, func and capture
     - +0.140 ns
     - +0.180 ns
   * - Hold, fast, every mode
     - +0.014 ns
     - +0.031 ns
   * - Scan-in hold, fast / slow
     - +0.029 / +0.252 ns
     - +0.104 / +0.528 ns
   * - ``core_clk`` insertion from the pad, slow
     - at most 2.915 ns
     - at most 2.963 ns
   * - Clock slew at typical
     - 114.8 ps
     - 74.7 ps
   * - Utilization after the tree and repair
     - 63.1%
     - 62.2%
   * - IR drop, FFT window
     - 0.46%
     - 0.32%
   * - Supply EM, worst share of the derated limit
     - 66.3%
     - 47.2% (Metal1 rail, FFT window)
   * - Registers in the netlist, synthesized cells
     - 7,654, 64,052
     - 7,699, 63,234
   * - Coverage, lines and branches
     - 98.9%, 96.6%
     - 99.0%, 96.2%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 17 of 20
   * - Throughput
     - 6,096 cycles
     - 6,096 cycles
   * - Router violations, DRC
     - 0, 0
     - 0, 0

The skew across each gate's boundary on the routed chip is in
``runs/r40_gate_boundaries_slow.csv`` and ``runs/r40_gate_boundaries_fast.csv``
(46 gated branches, ``make gate-skew``).

Not run
-------

``make views``, ``make views-check``, ``make check-pad-order`` and the
release run of the sign-off command were not run on r40. No ``make signoff``
has yet run from an empty build folder at a single commit; r40 was brought
forward between its stages as described above. The whole sign-off was not
repeated after the crossing entry and the record were mended. The worst
setup and hold paths were not read out for this record. Three control
mutants survive (85%, against the bar of 70%), which the Verification
document does not yet discuss.
