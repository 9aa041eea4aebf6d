Release 2.1
===========

Release 2.1 of ``prx_chip`` repairs six defects of release 2.0 and its soft
resets against a stopped far clock, brings the ``core_clk`` insertion back
under 3.5 ns, and is signed off for power, IR drop and EM on the peak
workload of back-to-back training frames. Run r48 built and judged it from
a clean clone of commit 626703f with an empty build folder. It draws
73.99 mW in the FFT window and 66.95 mW in the estimator window, against
the limits of 86.1 mW and 74.6 mW. It is not signed off for one row of
``signoff/pending``, the routing check's top-layer item, which stays open as
a fault of the sign-off command. Everything else that the sign-off command
and the project's own checks judge passes.

What it contains
----------------

- The RTL in ``rtl/``: the training weight of a symbol in flight, the
  sample-offset estimate with data on every carrier, the correction's frame,
  the link reset's count of cut packets, the pad registers' synchronous
  clear, and the soft-reset hold of the far domains and the output FIFO's
  write side (Specification, Reset domains).
- The flow from synthesis to GDS in ``flow/``, with the tree stage's
  full-size buffers at every clock gate's pin and the lift of the latest
  gate, and the ECO stage's buffers for nets whose driver has no larger
  size.
- The hand-off views of ``make views``, listed with their checksums below:
  the GDS with seal ring and fill, the LEF, Liberty and SPEF of each corner,
  the netlists and the SDC of each mode. The pad-order table is
  ``flow/pad_order.csv`` with its document ``doc/pad_order.rst``.
- The spare map ``doc/spare_map.csv`` of r48 (1,292 spares, none used), the
  cluster picture ``doc/images/spares.png`` and the routed picture
  ``doc/images/routed.png``.
- The run record *Release 2.1 sign-off from an empty build folder* and the
  *Report excerpts of r48 (commit 626703f)*, which hold the timing, IR and
  EM figures of the sign-off reports.

Release 2.1 is the commit that adds this record. r48 was built and judged
at 626703f. The commits after it change documents, ``signoff/pending``'s
reasons and the run records, and change no stage input.

How it was run
--------------

On this machine, with 8 threads, on 25 December:

1. r47: ``make signoff SIGNOFF_RECORD=--record`` in a clean clone of fc658c4
   with an empty build folder, 05:56 to 08:38 UTC. It wrote
   ``runs/signoff.csv``, which 626703f commits.
2. r48: ``make signoff SIGNOFF_RECORD=--record`` in a clean clone of 626703f
   with an empty build folder, 08:39 to 11:54 (the GDS at 10:36).
3. ``signoff run signoff/prx_chip.toml --release --out
   build/signoff/release -j 4`` on r47's build folder, with its clone at
   626703f, 08:39 to 09:35.
4. ``make views``, ``make views-check``, ``make check-pad-order``, ``make
   spare-map``, ``make image-spares``, ``make image-routed`` and ``make
   spare-access`` on r48's build folder, 10:43 to 11:44, beside its sign-off runs.

r48's final DEF, netlists and database equal r47's byte for byte. Its GDS holds the same 2,434,245 elements in each of its 321 cells, but the Metal5 fill cells write them in another order, so the two files differ in bytes and checksum (a one-off comparison of the sorted element lists, not a project check). The SPEF views differ only in their *DATE line. The sign-off figures of the two runs are equal, and the release run therefore judged r48's layout in all but the GDS's byte order.

Verdicts
--------

As printed by r48's ``make signoff`` (step 2)::

    SIGNOFF OPEN prx_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PARTIAL prx_chip_est (not signed off): 5 passed; not run: lock, design, coverage, ...
    SIGNOFF PARTIAL prx_chip-release_1_4 (not signed off): 0 passed; open: rtl; not run: lock, design, bench, ...
    own-checks: 6 passed, 0 failed
    scan hold: worst 0.040 ns at fast_1p32V_m40C on the sign-off extraction
    scan hold: worst 0.380 ns at slow_1p08V_125C on the sign-off extraction

As printed by the release run (step 3)::

    SIGNOFF FAIL prx_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The release bars allow no open item, so the routing check's 'tool:' row
fails there. ``equiv``, ``gatesim`` (24 of 24 runs on the final netlist),
DRC with the density rules, LVS, antenna, ``mutants`` and the record (21 of
21, against r47's ``runs/signoff.csv``) passed. The DRC's notes say that
the kit's extra rules were not run on a release of over 10,000 cells, and
that 885 markers inside black boxes, where a bond pad meets its I/O cell,
were not counted.

Power
-----

From the power breakdown of r48 against r41, release 2.0's layout
(``scripts/power_breakdown.py``). Release 2.0's figures are on its workload
of data symbols, release 2.1's on back-to-back training frames with every
carrier active, at 8.333 ns.

=======================  =========  =========  ===============  ===============
Group (mW)               r41, FFT   r48, FFT   r41, estimator   r48, estimator
=======================  =========  =========  ===============  ===============
Clock trees              14.56      15.08      14.35            15.09
Registers                21.82      21.78      20.24            20.26
Other logic              8.81       8.97       6.25             6.62
SRAMs                    16.82      16.81      20.11            22.81
Pads                     11.25      11.34      0.56             2.16
Total                    73.25      73.99      61.52            66.95
Limit                               86.1                        74.6
=======================  =========  =========  ===============  ===============

The estimator window grows by 5.4 mW. On a training symbol the pass writes
``chan_est`` and ``slot_snr`` as well as reading them (SRAMs +2.7 mW), and
the link sends packets through the window (pads +1.6 mW).

Against release 2.0
-------------------

============================================  ===================  ===================
Figure                                        r41 (release 2.0)    r48 (release 2.1)
============================================  ===================  ===================
setup, slow corner, func and capture          +0.180 ns            +0.166 ns
setup, shift, slow corner                     +19.058 ns           +19.325 ns
hold, fast corner, every mode                 +0.031 ns            +0.034 ns
scan-in hold, first flop, fast / slow         +0.104 / +0.528 ns   +0.040 / +0.380 ns
core_clk insertion from the pad, slow         2.085 to 2.963 ns    2.159 to 2.676 ns
clock slew at typical                         74.7 ps              68.9 ps
utilization after the tree and repair         62.2%                62.2%
IR drop, FFT window, worst rail               0.32%                0.33%
IR drop, estimator window, worst rail         0.32%                0.34%
supply EM, worst share of the derated limit   47.2%                54.5%
trunk width                                   25 of 25 segments    25 of 25 segments
DRC with the density rules, LVS, antenna      pass                 pass
synthesized cells, registers                  63,234, 7,699        63,528, 7,726
coverage, lines and branches                  99.0%, 96.2%         99.0%, 95.9%
mutants, all and control                      30 of 30, 17 of 20   29 of 30, 17 of 20
throughput, guard 246                         6,096 cycles         6,096 cycles
============================================  ===================  ===================

Margins that shrink, with their causes as far as they were traced:

- Setup loses 0.014 ns. The worst path is the same register pair as in
  r41, ``u_estimator.product_add`` into ``chan_est_wdata``, and the flow's
  setup repair stops at its margin (*Release 2.1 sign-off from an empty
  build folder*).
- Scan-in hold at fast falls to +0.040 ns, on the first flop of a chain.
  It is measured on the sign-off extraction by ``make scan-hold``. Its
  cause was not traced.
- Supply EM rises to 54.5% of the derated limit, at a Metal1 via landing in
  the FFT window (r44, on release 2.1's first routed layout: 66.5%). The
  rise against r41 was not traced by location.
- Branch coverage falls by 0.3 points. Against r44, the four branches newly
  missed are the ``test_mode`` arms of the four reset multiplexers that the
  soft-reset hold added, which the chip bench never reaches. Against r41
  the missed branches were not compared.
- One mutant of the whole set survives, ``valid[6]`` held at 0 in the
  estimator accumulator's pipeline enable. The estimator unit bench's edge
  count catches it (``tests/unit/control_mutants/run.sh``).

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
       figures for signal wire on TopMetal1 and TopMetal2 read 0 um in r47
       and r48, and they stand in for the item. Tried again in r47 and r48
       with signoff 1.6d, it named the same 50 nets.
   * - ``prx_chip-release_1_4:rtl:registers``
     - 1,360 registers, by design in the estimator's products and pass-10
       pipeline and in multiplier stages that a register-by-register proof
       cannot decide; the split is in the run record.
   * - ``prx_chip-release_1_4:rtl:macros``
     - 195 inputs of ``tone_map``, ``slot_snr``, ``fft_a0`` and ``fft_b0``
       without a partner register.
   * - ``prx_chip-release_1_4:rtl:outputs``
     - ``afe_gain[0]`` to ``afe_gain[4]``, whose pad registers clear
       synchronously since release 2.1, by design.
   * - ``prx_chip-release_1_4:rtl:resets``
     - 15 registers whose resets release 2.1 changes, by design.

The lockstep bench (``make lockstep``) runs both RTLs on every chip run but
two and every unit case and compares every register each core cycle. It
passes 32 of 32 runs with its listed differences.

Views
-----

Written by ``scripts/release_manifest.py`` in ``make views-check`` from the
views of r48 (sizes in bytes):

=================================  =================================  ===========  ================================================================
View                               Contents                           Bytes        SHA-256
=================================  =================================  ===========  ================================================================
``prx_chip.gds``                   GDS with seal ring and fill        151,513,654  6ef48e2855f9c250572459e4ed3779d613e96277299f7cef62e57fbedaeadb7f
``prx_chip.lef``                   LEF abstract with bond pads        9,800        f10fed8233efd0ad59e59c3faf1b38ffef70512dfd4f61a7fab85551530b83f7
``prx_chip_slow_1p08V_125C.lib``   Liberty model, slow_1p08V_125C     46,227       e76e978af1ab81da47c9a4b2cd3c4f19d925f2acba1dce8c77eb4b8fc6bd3f28
``prx_chip_typ_1p20V_25C.lib``     Liberty model, typ_1p20V_25C       46,224       0684b163c6788098e677447d87d70fc0c7d91cc802be10473519577715bcbcd5
``prx_chip_fast_1p32V_m40C.lib``   Liberty model, fast_1p32V_m40C     46,227       27289cf906e8484fe79a33f0993bd4bebfdcfee102aa36d04d034cf2758edab5
``prx_chip.v``                     Netlist for simulation             13,897,384   ddde172431d5fa179e0c9f5f7d0afdb87be79fbf58e88c02591176feabab1dd5
``prx_chip_power.v``               Netlist with supply pins, for LVS  19,009,377   8f166fbbf30cba97625f1e117c14d9ca43d65b0defab92932e489ea9a9bd6210
``prx_chip_slow_1p08V_125C.spef``  SPEF, slow_1p08V_125C              66,771,151   0d801bb693194a7399f52bf5ce413fb8d97030e5acf254362f1108276f4f41c4
``prx_chip_typ_1p20V_25C.spef``    SPEF, typ_1p20V_25C                66,771,148   fea51aacf32eeabb914bebd7a4772ac787f3c8434e740512215f32c3a12cb09f
``prx_chip_fast_1p32V_m40C.spef``  SPEF, fast_1p32V_m40C              66,771,151   ecb530051e0667e2e698cfda410230ca36482f1d407d1eb55edacdb6925cc0fa
``prx_chip_func.sdc``              SDC, func mode                     16,727       0dbeb2d4bc309dc511890e888891bf3633c250cbc099b42a686d7c27eab76eb2
``prx_chip_shift.sdc``             SDC, shift mode                    22,423       726f3456db849181556d625dfb9c0dc91009ac9f51006fa0b8afac8a9316f1f8
``prx_chip_capture.sdc``           SDC, capture mode                  16,727       90ab8b4d5dbe58ea4b2b901ff6fc65e0319292587daf091f6a28ff5dd98afcc3
=================================  =================================  ===========  ================================================================

``make views-check`` read every view back, and every worst setup and hold
slack of the netlist with each corner's SPEF and each mode's SDC equals the
sign-off report's to the fourth decimal (func and capture: setup +0.1658 ns
at slow, hold +0.0337 ns at fast; shift: setup +19.3247 ns).
``make check-pad-order`` printed ``Pad order: reading build/flow/views/prx_chip.gds``. The trial of ``make spare-access`` printed ``Trial: 988 of 988 spare outputs reached, router violations 0``.

Not read back or not run
------------------------

- The GDS was read only by the pad-order check and the sign-off's DRC and
  LVS.
- The release run ran on r47's build folder. Its layout equals r48's, as above.
- The strict antenna deck of the kit's notes was not run on the GDS.
- The sample FIFO's old samples after an AFE reset with ``afe_clk`` stopped
  leave no mark at the pins, so no chip run checks them.
- No v2.1 tag was made.
