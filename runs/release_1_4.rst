Release 1.4
===========

Release 1.4 of ``prx_chip`` is a metal-only revision of release 1.3, built
by run r39. Its base layers, every cell with the 1,292 spares and the fill
cells, are release 1.3's, rebuilt from committed files and held to release
1.3's checksums. New wiring on 16 spare cells makes the truncation tracker
follow a symbol packet until the output FIFO has drained, so that a link or
datapath soft reset during the packet's last 32 words is reported as a cut
(the Host link unit page, Resets). It is not signed off for one row of
``signoff/pending``, the routing check's top-layer item, which stays open as
a fault of the sign-off command. Everything else that the sign-off command
and the project's own checks judge passes, ``frozen`` and ``equiv`` among
them.

What it contains
----------------

- The fixed RTL in ``rtl/`` (checksum ``fa739df66f2c``, 64,052 cells in the
  synthesis that ``equiv`` compares with) and the same change as
  ``eco/release_1_4.patch``, which the base build takes back off ``rtl/``.
- The base layout, rebuilt by ``make revision`` and held by ``make
  base-check`` to release 1.3's database, DEF and netlists, byte for byte.
- The revision of ``flow/eco_patch.tcl``, ``flow/eco_route.tcl`` and
  ``flow/eco_final.tcl`` on that base, and its GDS with seal ring and fill.
- The hand-off views of ``make views``, listed with their checksums below.
- The spare map ``doc/spare_map.csv`` with the 16 used spares marked, the
  routed picture ``doc/images/routed.png`` and the close-up of the patched
  clusters ``doc/images/patch.png``.
- *Report excerpts of r39 (commit cfffdc3)*.

Release 1.4 is commit be4e637, the commit that adds this record. The layout
was built at commit 0d39e92 and judged at cfffdc3. The commits
between them change the base check (it leaves the GDS to the mask
comparison), the GDS pictures, the supply EM check (``--db``), the sign-off
record and documents, and no stage input.

How it was run
--------------

All in one clean clone on this machine, with 8 threads, on 23 December:

1. ``make revision`` at 0d39e92 with an empty build folder, 02:39 to 04:01
   UTC: the fixed RTL's synthesis, the base from synthesis to its final
   database, and the revision's patch, route and final stages and GDS.
2. ``make gds`` for the base's GDS, 03:49 to about 04:00. Its first start, on
   6 threads, was stopped and its files removed before it finished.
3. ``signoff run signoff/prx_chip.toml --only size,placement,routing,power,
   slack,constrained,exceptions --record --out build/signoff/record -j 8``,
   04:02 to 04:09, whose figures were committed as f17a1f2.
4. ``make signoff`` at f17a1f2, 04:10 to 04:58. It ran no flow stage; the
   base check passed. Its own checks failed on supply EM, whose script could
   not choose between the two databases that the revision's sign-off reads
   (the revision's and the frozen table's start). The script gained
   ``--db`` (cfffdc3) and the clone was fast-forwarded.
5. ``signoff run signoff/prx_chip.toml --release --out build/signoff/release
   -j 4`` at f17a1f2, 04:10 to 04:50.
6. ``make views``, ``make views-check`` and ``make check-pad-order`` at
   cfffdc3, 05:00 to 05:05, on the sign-off run of step 4.
7. ``make signoff`` at cfffdc3, 05:05 to 06:05. It ran no flow stage.

Verdicts
--------

As printed by the ``make signoff`` of step 7::

    SIGNOFF OPEN prx_chip (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults
    SIGNOFF PARTIAL prx_chip (not signed off): 2 passed; not run: lock, design, bench, ...
    own-checks: 7 passed, 0 failed
    scan hold: worst 0.029 ns at fast_1p32V_m40C on the sign-off extraction
    scan hold: worst 0.252 ns at slow_1p08V_125C on the sign-off extraction

The second line is the power and IR run over the estimator window (87.8 mW,
IR drop VDD 0.39% and VSS 0.46%), which passed both its checks. The base
check printed ``OK`` for the database, DEF and both netlists. The own checks
are reset states, scan shift, supply EM (66.3% at worst), clock insertion
(2.418 to 2.915 ns against 3.5 ns, the five new flops among the sinks and
147 tied spare flops set apart), trunk width (34 of 34), spare cells (16
used, the rest held to the plan) and the mask comparison.

As printed by the release run of step 5::

    SIGNOFF FAIL prx_chip (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults

The release bars allow no open item, so the routing check's 'tool:' row
fails there. ``frozen``, ``equiv``, ``gatesim`` (24 of 24 runs on the final
netlist, ``reset_tail`` among them) and the record (21 of 21) passed.

The revision
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - r39
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0 (``frozen`` figures)
   * - Nets routed again
     - 47, every other net held: 16 new nets, 9 base nets tapped or driven
       anew, 3 ``core_clk`` leaves, 4 nets of the ``core_rst_n`` tree and
       15 tie nets
   * - ``frozen`` items
     - 19 of 19: base layers, pins, pin order, outline, clock tree and the 13
       routing, via and top-metal layers, with the ``except`` list
   * - Router
     - 0 violations, 0 antenna nets, 0 checker markers on the changed nets,
       every held net's shapes unchanged, 387 s
   * - New paths before routing
     - setup +0.743 ns at the slow corner (into ``drain_seen[0]``), hold
       +0.178 ns at the fast corner, no slew, load or fanout miss
   * - Spare flops' clock arrival
     - within 30 ps of the tracker's registers at both corners
   * - Loads on the joined nets
     - at most 7 on each clock leaf and reset net after every join

Spares used, by cluster (the spare map names each one's logic):

=======  ========================================================  =====
Cluster  Spares                                                    Count
=======  ========================================================  =====
24       NOR2                                                      1
28       MUX2                                                      1
31       NOR2, NAND2, AOI21, BUF4                                  4
35       two flops, MUX2, OAI21                                    4
37       BUF4                                                      1
48       flop                                                      1
74       two flops, two NAND2                                      4
=======  ========================================================  =====

Masks
-----

The mask comparison of the revision's GDS with the rebuilt base's printed
``PASS: no base layer differs; metal masks to cut again: Metal1, Via1,
Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5``.

=======  ========================  ============  =========================================
Mask     Changed area (um²)        Polygons      Why it changed
=======  ========================  ============  =========================================
Metal1   0.22                      13            landings of the new vias on spare pins
Via1     1.32                      56            vias down to the spare and tap pins
Metal2   1,848                     2,080         new wires and the metal fill drawn again
Via2     10.5                      292           new wires between Metal2 and Metal3
Metal3   3,863                     1,938         new wires and the metal fill drawn again
Via3     1.59                      44            new wires between Metal3 and Metal4
Metal4   1,709                     378           new wires and the metal fill drawn again
Via4     0.36                      10            new wires between Metal4 and Metal5
Metal5   1,051                     147           new wires and the metal fill drawn again
=======  ========================  ============  =========================================

TopVia1, TopMetal1, TopVia2 and TopMetal2 and every layer below Metal1 are
unchanged.

Against release 1.3
-------------------

============================================  ===============  ===============
Figure                                        r35              r39
============================================  ===============  ===============
setup, slow corner, func and capture          +0.140 ns        +0.140 ns
hold, fast corner, every mode                 +0.014 ns        +0.014 ns
scan hold, first flop, fast / slow            +0.029 / +0.252  +0.029 / +0.252
core_clk insertion, slow corner               2.418-2.915 ns   2.418-2.915 ns
clock slew at typical                         114.8 ps         114.8 ps
utilization after the tree and repair         63.1%            63.1%
power, FFT / estimator window                 107.7 / 87.8 mW  107.7 / 87.8 mW
supply EM, worst of both windows              66.3%            66.3%
IR drop, FFT window, VDD / VSS                0.41% / 0.46%    0.41% / 0.46%
IR drop, estimator window                     0.46% at worst   0.46% at worst
DRC with the density rules, LVS, antenna      pass             pass
trunk width                                   34 of 34         34 of 34
============================================  ===============  ===============

No figure lost margin. The worst setup and hold paths are r35's, which the
revision does not touch; the new paths have far more margin.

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
       figures for signal wire on TopMetal1 and TopMetal2 read 0 um in r39,
       and they stand in for the item.

Known weaknesses
----------------

- A reset that the tracker samples up to six ``core_clk`` edges after the
  edge that first captures the serializer's pop of the last word is reported
  as a cut although the host has that word, and so is a reset during a reply
  queued behind the packet; the host then drops a whole symbol.
- The revision's five flops are outside the scan chains.
- Spare cluster 36 is left out, because its ties could not be routed again
  beside the held nets (r38).
- The base's GDS repeats in shapes but not in bytes, so the base check holds
  the database, DEF and netlists to checksums and the mask comparison judges
  the GDS.
- The chip bench runs ``reset_tail``, which contains ``reset_link``, in its
  place, since the sign-off command takes at most 12 bench runs.
- The sample-offset loop pulls in about 90 ppm of offset.
- One mutant of the verification survives, a lost reset on a register that
  is rewritten before every read.
- Hold at the fast corner is +0.014 ns, into ``slot_snr``'s ``A_DIN[27]``.
- The flow's global-route estimate against the sign-off extraction was last
  measured on r23.

Views
-----

Written by ``scripts/release_manifest.py`` in ``make views-check`` from the
views of this run (sizes in bytes):

=================================  =================================  ===========  ================================================================
View                               Contents                           Bytes        SHA-256
=================================  =================================  ===========  ================================================================
``prx_chip.gds``                   GDS with seal ring and fill        151,698,966  7e6f4ca2b098371dff343431cfeffeaf227ff291a5a23998a350b194144b926d
``prx_chip.lef``                   LEF abstract with bond pads        9,800        f10fed8233efd0ad59e59c3faf1b38ffef70512dfd4f61a7fab85551530b83f7
``prx_chip_slow_1p08V_125C.lib``   Liberty model, slow_1p08V_125C     46,228       7e0e955cfd422e214c7fdd54052bf710f06a0cc63f727958ca07ee43c62dc5db
``prx_chip_typ_1p20V_25C.lib``     Liberty model, typ_1p20V_25C       46,225       80b9b5d42ea9702e15763e9140870eb5bd9b773da20fbf09ed56a65cf58d7f5d
``prx_chip_fast_1p32V_m40C.lib``   Liberty model, fast_1p32V_m40C     46,228       e63c134af6aa4ba299e70419c5834743dbc147a15d967dbdbbb82e5046a4e118
``prx_chip.v``                     Netlist for simulation             13,797,397   43638b49b54e663e291801f184855ab8881860edf24c58507dc948efd369972f
``prx_chip_power.v``               Netlist with supply pins, for LVS  18,890,796   b64da66a07529bee1e7f77385e2f0c453d4e8c164c3d60d409907f23da0f267c
``prx_chip_slow_1p08V_125C.spef``  SPEF, slow_1p08V_125C              66,817,857   13aeef25390130b8c1f23dc91364df86bedc57899a6480cd569146dbf85231bf
``prx_chip_typ_1p20V_25C.spef``    SPEF, typ_1p20V_25C                66,817,854   e448141de51a50415d58036e6de675e7da16e5d118a71e8002eb6f96df9e995d
``prx_chip_fast_1p32V_m40C.spef``  SPEF, fast_1p32V_m40C              66,817,857   def7f2c4bbcb8fd852486755fc5c8e23745477c90b28af3689e82dd0dbe6368e
``prx_chip_func.sdc``              SDC, func mode                     16,727       0dbeb2d4bc309dc511890e888891bf3633c250cbc099b42a686d7c27eab76eb2
``prx_chip_shift.sdc``             SDC, shift mode                    22,423       726f3456db849181556d625dfb9c0dc91009ac9f51006fa0b8afac8a9316f1f8
``prx_chip_capture.sdc``           SDC, capture mode                  16,727       90ab8b4d5dbe58ea4b2b901ff6fc65e0319292587daf091f6a28ff5dd98afcc3
=================================  =================================  ===========  ================================================================

``make views-check`` read every view back, and every worst setup and hold
slack of the netlist with each corner's SPEF and each mode's SDC equals the
sign-off report's to the fourth decimal (func and capture: setup +0.1401 ns
at slow, hold +0.0141 ns at fast; shift: setup +18.4211 ns).
``make check-pad-order`` found all 70 pads of the GDS in the places and on
the cells of the pad table.

Not read back or not run
------------------------

- The GDS was read only by the pad-order check and the mask comparison. Its
  DRC and LVS are those of r39's sign-off.
- The views were read back against the sign-off run of step 4, before step 7
  ran the same sign-off again.
- No v1.4 tag was made.
