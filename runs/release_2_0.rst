Release 2.0
===========

Release 2.0 of ``prx_chip`` is an all-layer revision of release 1.4 that
lowers peak power by clock gating. Release 1.4's power report showed the
clock and the registers taking 63% of the FFT window's 107.7 mW, with
registers clocked every cycle that load far less often. Release 2.0 adds 40
clock gates on ``core_clk`` by register group (Specification, Clock gating),
builds the tree's leaves of ``sg13g2_buf_4`` in place of ``sg13g2_buf_16``,
and is built again from the RTL through every stage. Run r41 built and
judged it from a clean clone of commit 62facd7 with an empty build folder.
It draws 73.25 mW in the FFT window and 61.52 mW in the estimator window,
against the limits of 86.1 mW and 74.6 mW. It is not signed off for one row
of ``signoff/pending``, the routing check's top-layer item, which stays open
as a fault of the sign-off command. Everything else that the sign-off
command and the project's own checks judge passes.

What it contains
----------------

- The RTL in ``rtl/`` with the 40 new gates, 46 gates in all, and the
  ``running`` register of the registers unit.
- The flow from synthesis to GDS in ``flow/``, with the tree stage that
  places each gate at the centroid of its registers and balances each gated
  branch against the registers next to it.
- The hand-off views of ``make views``, listed with their checksums below.
- The spare map ``doc/spare_map.csv`` of r41 (1,292 spares placed anew, none
  used), the cluster picture ``doc/images/spares.png`` and the routed
  picture ``doc/images/routed.png``.
- The power tables by group, unit and clock tree in ``runs/power/``, beside
  release 1.4's, and the skew across every gate's boundary after routing in
  ``runs/r40_gate_boundaries_slow.csv`` and ``runs/r40_gate_boundaries_fast.csv``.
- *Report excerpts of r41 (commit 62facd7)*.

Release 2.0 is the commit that adds this record. r41 was built and judged
at 62facd7. The commits after it add unit tests for three control mutants,
the report excerpts script's reading of the estimator window's printed
verdict, the spare map and documents, and change no stage input.

How it was run
--------------

All in one clean clone on this machine, with 8 threads, on 23 December:

1. ``make signoff`` at 62facd7 with an empty build folder, 15:36 to 17:33
   UTC. Synthesis to GDS took 71 minutes (detailed routing 28, the ECO 17,
   the GDS 8), then the whole sign-off on 8 threads, beside it the estimator
   window's run and the comparison with release 1.4's RTL on 4 threads each,
   then the power breakdown, the own checks, the scan hold report and the
   gate skew report.
2. ``signoff run signoff/prx_chip.toml --release --out
   build/signoff/release -j 4``, 16:59 to 17:35.
3. ``make views``, ``make views-check`` and ``make check-pad-order``, 17:33
   to 17:35, on the sign-off run of step 1.
4. ``make spare-map``, ``make image-spares`` and ``make spare-access`` on the
   final database, 17:45 to 17:57.

Every report of the flow up to routing, the power tables and the gate
boundary skews equal those of r40 byte for byte, and every sign-off figure
equals r40's, so the build repeats exactly at 8 threads.

Verdicts
--------

As printed by ``make signoff`` (step 1)::

    SIGNOFF OPEN prx_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PARTIAL prx_chip_est (not signed off): 5 passed; not run: lock, design, coverage, ...
    SIGNOFF PARTIAL prx_chip-release_1_4 (not signed off): 0 passed; open: rtl; not run: lock, design, ...
    own-checks: 6 passed, 0 failed
    scan hold: worst 0.104 ns at fast_1p32V_m40C on the sign-off extraction
    scan hold: worst 0.528 ns at slow_1p08V_125C on the sign-off extraction

``lock`` is among the 29 passed checks. The estimator window's run passed
bench, placement, power, IR drop and its power goal. The comparison with
release 1.4's RTL stands open on its two listed rows (below). The own checks
are reset states, scan shift, supply EM (47.2% at worst), clock insertion
(2.085 to 2.963 ns against 3.5 ns), trunk width (25 of 25 segments) and
spare cells.

As printed by the release run (step 2)::

    SIGNOFF FAIL prx_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The release bars allow no open item, so the routing check's 'tool:' row
fails there. ``equiv``, ``gatesim`` (24 of 24 runs on the final netlist),
DRC with the density rules, LVS, ``mutants`` and the record (21 of 21)
passed.

Power
-----

From the power breakdown of r41 against r39, release 1.4's layout, on the
locked workload at 8.333 ns (``scripts/power_breakdown.py``):

=======================  =========  =========  ===============  ===============
Group (mW)               r39, FFT   r41, FFT   r39, estimator   r41, estimator
=======================  =========  =========  ===============  ===============
Clock trees              34.31      14.56      31.55            14.35
Registers                33.39      21.82      28.88            20.24
Other logic              11.95      8.81       6.71             6.25
SRAMs                    16.82      16.82      20.11            20.11
Pads                     11.25      11.25      0.56             0.56
Total                    107.72     73.25      87.81            61.52
Limit                               86.1                        74.6
=======================  =========  =========  ===============  ===============

The ungated ``core_clk`` tree fell from 26.76 to 7.83 mW in both windows,
mostly from the smaller leaves. By unit, in the FFT window:

====================  =======  =======  =======
Unit (mW)             r39      r41      Change
====================  =======  =======  =======
Top level (trees)     39.10    19.65    -19.45
``u_fft``             20.19    17.30    -2.89
``u_estimator``       11.13    1.09     -10.04
``u_correlator``      4.60     4.76     +0.17
``u_interpolator``    4.83     4.65     -0.18
``u_host_tx``         4.04     3.28     -0.76
``u_registers``       1.16     0.29     -0.87
``u_framer``          1.08     0.65     -0.43
====================  =======  =======  =======

And in the estimator window:

====================  =======  =======  =======
Unit (mW)             r39      r41      Change
====================  =======  =======  =======
Top level (trees)     28.40    8.95     -19.45
``u_estimator``       13.07    9.52     -3.55
``u_fft``             5.51     4.56     -0.95
``u_host_tx``         4.41     3.33     -1.08
``u_correlator``      4.59     4.78     +0.19
``u_registers``       1.16     0.29     -0.87
``u_framer``          1.07     0.65     -0.42
====================  =======  =======  =======

The correlator rises by 0.17 to 0.19 mW. Its clock subtrees now take
1.14 mW (the new product gate's alone 0.73 mW), against 0.66 mW for its one
gated subtree in r39, while its registers fall from 3.14 to 2.78 mW; the
multiplier's registers were counted to the ungated tree before. The SRAMs
and pads do not change. The whole tables are
``runs/power/r40_*``, which r41 repeated exactly.

Against release 1.4
-------------------

============================================  ===================  ===================
Figure                                        r39 (release 1.4)    r41 (release 2.0)
============================================  ===================  ===================
setup, slow corner, func and capture          +0.140 ns            +0.180 ns
setup, shift, slow corner                     +18.421 ns           +19.058 ns
hold, fast corner, every mode                 +0.014 ns            +0.031 ns
hold, slow corner, every mode                 +0.055 ns            +0.116 ns
scan-in hold, first flop, fast / slow         +0.029 / +0.252 ns   +0.104 / +0.528 ns
core_clk insertion from the pad, slow         2.418 to 2.915 ns    2.085 to 2.963 ns
clock slew at typical                         114.8 ps             74.7 ps
utilization after the tree and repair         63.1%                62.2%
IR drop, FFT window, VDD / VSS                0.41% / 0.46%        0.28% / 0.32%
IR drop, estimator window, worst              0.46%                0.32%
supply EM, worst share of the derated limit   66.3%                47.2% (Metal1 rail)
trunk width                                   34 of 34 segments    25 of 25 segments
DRC with the density rules, LVS, antenna      pass                 pass
synthesized cells, registers                  64,052, 7,654        63,234, 7,699
clock gates                                   6                    46
coverage, lines and branches                  98.9%, 96.6%         99.0%, 96.2%
mutants, all and control                      29 of 30, 20 of 20   30 of 30, 17 of 20
throughput, guard 246                         6,096 cycles         6,096 cycles
============================================  ===================  ===================

Three margins shrink. The latest ``core_clk`` insertion grows by 48 ps. It
is at registers behind the FFT's pipeline gate, which release 1.4 had as
well, in a tree built anew with smaller leaves; the cause branch by branch
was not traced. Branch coverage falls by 0.4 points, because six ``else``
arms are no longer reached (one in the correlator, two in the estimator, two
in the framer, one in the output packet builder). Each is the hold arm of a
register block behind a gate whose enable is the block's own condition, so
the gated clock ticks only when the ``if`` holds. Three control mutants
survive where release 1.4 caught all 20 (below). Every other figure keeps or
gains margin.

Worst paths
-----------

Setup at the slow corner runs from ``u_estimator.product_add`` to
``u_estimator.chan_est_wdata[43]``, 7.12 ns of logic from the products'
sum select into the channel estimate's write data. The launching register
is on the ungated tree at 3.067 ns and the capturing one behind
``u_chan_write_gate`` at 2.456 ns, so 0.61 ns of the period goes to the
early capture clock. Release 1.4's worst path started at the same register.

Hold at the fast corner runs from ``u_framer.symbol_final`` to the scan
data input of ``u_interpolator.pending_symbol[1]``, a chain hop with no logic
between two units. The capture clock behind ``u_pending_gate`` arrives
0.22 ns after the launch, and the flow's hold margin of 0.03 ns on the
extraction before the ECO is what remains. The excerpts give both paths in
full.

Across the 46 gated branches the routed skew of each gate's registers
against their neighbours' mean is -0.465 to +0.217 ns at the slow corner and
-0.213 to +0.117 ns at the fast corner, against -0.131 to +0.047 ns after the
tree. The cause of the growth after the tree was not traced. The setup and
hold slacks above are timed on the routed arrivals and include it.

Comparison with release 1.4's RTL
---------------------------------

The sign-off command's RTL comparison of release 1.4's RTL (taken from
be4e637) with release 2.0's synthesized netlist stands open on two rows of
``signoff/pending``:

- ``registers``: 1,015 of 6,955 registers differ. 595 bits of the
  estimator's products and pass-10 pipeline hold while their valid chain is
  empty, by design, and are read only under it. The other 420 are stages of
  gated multipliers, ``u_delay.stages`` and ``p10_h``, which equal release
  1.4's only by a sequential invariant that a proof register by register
  cannot use.
- ``macros``: ``tone_map``'s mask inputs ``A_BM[48]`` to ``A_BM[63]``, for
  which the comparison finds no partner registers.

The lockstep bench (``make lockstep``) runs both RTLs on all 12 chip runs
and 18 unit cases and compares every register each core cycle. Its 30 runs
passed in the CI trial of d69e229 and in the CI of main at 62facd7, with the
products and pass-10 pipeline as the listed exception and every register
that reads them compared. Its self-test catches six damaged inputs and three
mutants, one of them a narrowed products gate enable.

Open rows of ``signoff/pending``
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Row
     - Figure and cause
   * - ``prx_chip:routing:top_layer``
     - A fault of the sign-off command: it names the 50 pad nets, whose only
       shapes above Metal5 are the bond pads' TopMetal2 connections. Its own
       figures for signal wire on TopMetal1 and TopMetal2 read 0 um in r41,
       and they stand in for the item. Tried again in r41 with signoff 1.6d,
       it named the same 50 nets.
   * - ``prx_chip-release_1_4:rtl:registers``
     - 1,015 registers, as above.
   * - ``prx_chip-release_1_4:rtl:macros``
     - 16 mask inputs of ``tone_map``, as above.

Known weaknesses
----------------

- The estimator's products and pass-10 pipeline (667 registers) differ from
  release 1.4 while idle, by design, and the lockstep bench leaves them out.
- The output FIFO's 544 storage registers stay ungated (about 3 mW).
- In RTL simulation a gated register with an asynchronous reset to 1 takes
  its reset only on a falling reset edge, so such registers keep their hold
  multiplexers.
- Three control mutants survive the locked chip bench: the write strobe
  held high in the decode of ``erasure_enable``, the correlator's
  acknowledge synchronizer with its first stage not reset, and the sample
  FIFO's full flag held at 0. No chip bench run reaches a state that shows
  them. Unit tests added after r41 catch all three
  (``tests/unit/control_mutants/run.sh``, Verification, Control mutants
  behind gates and resets).
- The routed skew across a gate's boundary reaches -0.465 ns at the slow
  corner, three times the figure after the tree.
- Hold at the fast corner is +0.031 ns on a scan chain hop.
- The sample-offset loop pulls in about 90 ppm of offset.
- The chip bench runs ``reset_tail``, which contains ``reset_link``, in its
  place, since the sign-off command takes at most 12 bench runs.

Views
-----

Written by ``scripts/release_manifest.py`` in ``make views-check`` from the
views of r41 (sizes in bytes):

=================================  =================================  ===========  ================================================================
View                               Contents                           Bytes        SHA-256
=================================  =================================  ===========  ================================================================
``prx_chip.gds``                   GDS with seal ring and fill        152,056,062  e60365b11dc0d8698bd98d3723f12e9135f49ff19c85c65f838b2df3b2f3bf7f
``prx_chip.lef``                   LEF abstract with bond pads        9,800        f10fed8233efd0ad59e59c3faf1b38ffef70512dfd4f61a7fab85551530b83f7
``prx_chip_slow_1p08V_125C.lib``   Liberty model, slow_1p08V_125C     46,227       d94a998bef095ff93535a361ab046d93d5c40d823c0ade7d06ac7fbffc82a24f
``prx_chip_typ_1p20V_25C.lib``     Liberty model, typ_1p20V_25C       46,224       8a4e29d8ce1f1066d926b03d7f334b205641a46210c065f411e83806a2dace12
``prx_chip_fast_1p32V_m40C.lib``   Liberty model, fast_1p32V_m40C     46,228       7ae712b5d78ba93363ae5922be28c45dbe82540dd56f6d1bf80f4ccada96474e
``prx_chip.v``                     Netlist for simulation             13,908,694   faa9a9049f875d6862c0a765bb2bc0ef30b920ec7ed167377161cf6990fcd991
``prx_chip_power.v``               Netlist with supply pins, for LVS  19,032,291   3030c28f541ebd89958646f10852036ee736574195ece2068744041a7b27aebe
``prx_chip_slow_1p08V_125C.spef``  SPEF, slow_1p08V_125C              66,286,980   c35049cd935b30384352e12e22f3d1572a4f28a11d45ce22d226b66927f523de
``prx_chip_typ_1p20V_25C.spef``    SPEF, typ_1p20V_25C                66,286,977   0171e1626665fbac6ce73226b0cae894840e369d252614fa1841b2f91cc47e3a
``prx_chip_fast_1p32V_m40C.spef``  SPEF, fast_1p32V_m40C              66,286,980   93673a7777cc561abbc29e8a1ec4985a303e9b8c41f5f77e4807590d1f038d03
``prx_chip_func.sdc``              SDC, func mode                     16,727       0dbeb2d4bc309dc511890e888891bf3633c250cbc099b42a686d7c27eab76eb2
``prx_chip_shift.sdc``             SDC, shift mode                    22,423       726f3456db849181556d625dfb9c0dc91009ac9f51006fa0b8afac8a9316f1f8
``prx_chip_capture.sdc``           SDC, capture mode                  16,727       90ab8b4d5dbe58ea4b2b901ff6fc65e0319292587daf091f6a28ff5dd98afcc3
=================================  =================================  ===========  ================================================================

``make views-check`` read every view back, and every worst setup and hold
slack of the netlist with each corner's SPEF and each mode's SDC equals the
sign-off report's to the fourth decimal (func and capture: setup +0.1803 ns
at slow, hold +0.0314 ns at fast; shift: setup +19.0578 ns).
``make check-pad-order`` found all 70 pads of the GDS in the places and on
the cells of the pad table. The trial of ``make spare-access`` reached all
988 spare outputs with 0 router violations.

Not read back or not run
------------------------

- The GDS was read only by the pad-order check and the sign-off's DRC and
  LVS.
- The unit tests for the three control mutants were added after r41 and
  change no file that the sign-off command reads; they ran in CI, not in
  r41's sign-off.
- The host input setup at the pads in the slow Liberty model grew from
  3.357 ns (r39) to 4.378 ns, inside the chip's share of 14 ns. Its cause
  was not traced.
- No v2.0 tag was made.
