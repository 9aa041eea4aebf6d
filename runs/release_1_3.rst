Release 1.3
===========

Release 1.3 of ``prx_chip`` is the layout of run r35 with its hand-off views
and reports. Against release 1.2 its base layers carry 76 clusters of spare
cells, so that a later fix can be a metal-only ECO; the RTL, the constraints
and every other stage are those of release 1.2. It is not signed off for one
row of ``signoff/pending``, the routing check's top-layer item, which stays
open as a fault of the sign-off command. Everything else that the sign-off
command and the project's own checks judge passes, the spare check and the
trunk width included.

What it contains
----------------

- RTL checksum ``688db5b6e6b2``, frozen, 64,134 cells after synthesis, and
  1,292 spare cells placed by the flow.
- The layout built by ``make gds`` at commit 266ca3f from an empty build
  folder and judged by ``make signoff`` at 8658855 (r35, *Release build with
  spare cells*).
- The hand-off views of ``make views``, listed with their checksums below.
- The spare map ``doc/spare_map.csv``, written by ``make spare-map`` from
  r35's final database, and the picture of the clusters,
  ``doc/images/spares.png``.
- *Report excerpts of r35 (commit 266ca3f)*, with the worst setup and hold
  paths of each mode at the slow and fast corners, slew, capacitance and
  fanout, IR drop per rail and supply EM per class in both peak windows, clock
  insertion, trunk width and scan hold.
- The Pad order table and the Integration guide, whose *Metal-only ECO*
  section says what a fix on this base must hold.

Release 1.3 is commit a967bfc, the commit that adds this record. Its flow,
constraint and RTL
files are those of 266ca3f. The commits after 266ca3f change the project's
own checks (the clock insertion check sets the tied spare flops apart, the
spare check holds every spare to its planned place, mark and tie load), the
report excerpt writer, the Makefile's picture, map and trial targets, the
sign-off record, the pending row's text, run records, documents and
pictures, and no stage input.

How it was run
--------------

All in one clean clone on this machine, with 8 threads:

1. ``make gds`` at 266ca3f with an empty build folder, 19:38 to 20:46 UTC.
2. ``signoff run signoff/prx_chip.toml --only size,placement,routing,power,
   slack,constrained,exceptions --record --out build/signoff/record -j 8``,
   20:46 to 20:52, whose figures were committed as 477dbe6.
3. ``make spare-access`` on 6 threads, 20:48 to 20:59.
4. ``signoff run signoff/prx_chip.toml --release --out build/signoff/release
   -j 4`` at 477dbe6, 21:02 to 21:35.
5. ``make signoff`` at 477dbe6, 20:55 to about 21:38. Its own checks failed on
   clock insertion, which counted the 152 spare flops' tied clock pins as
   registers on no clock. The check was corrected (8658855) and the clone
   fast-forwarded.
6. ``make signoff`` at 8658855, 21:42 to 22:28. It ran no flow stage.
7. ``make views``, ``make views-check`` and ``make check-pad-order`` after
   step 6, 22:28 to 22:35.

Between 21:54 and 22:10 a picture target started from another checkout with
the build folder given as an absolute path. The stage checksums include the
input paths, so it rebuilt stages 2 to 8_1 of the flow in r35's build folder
before it was stopped, ahead of detailed routing. The routed and final
databases, the GDS and the sign-off runs' inputs were not touched. The
rebuilt stages repeated r35's reports: the same 76 clusters at the same
places (the spare check compares every spare's place with the plan and
passed), the same chains and the same 30 clock nets routed again.

Verdicts
--------

As printed by ``make signoff`` at 8658855::

    SIGNOFF OPEN prx_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PARTIAL prx_chip (not signed off): 2 passed; not run: lock, design, bench, ...
    own-checks: 6 passed, 0 failed
    scan hold: worst 0.029 ns at fast_1p32V_m40C on the sign-off extraction
    scan hold: worst 0.252 ns at slow_1p08V_125C on the sign-off extraction

The second line is the power and IR run over the estimator window, which
passed both its checks. The own checks are reset states, scan shift, supply
EM (66.3% at worst), clock insertion (2.418 to 2.915 ns against 3.5 ns, with
the 152 spare flops set apart), trunk width (34 of 34 segments at twice
minimum width and the rule's spacing) and spare cells.

As printed by the release run::

    SIGNOFF FAIL prx_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The release bars allow no open item, so the routing check's 'tool:' row
fails there. The record passed (21 of 21).

Spare cells
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - r35
   * - Clusters
     - 76: 46 on the grid, 4 at units, 26 for reach
   * - Cells
     - 1,292: 152 each of ``sg13g2_sdfrbpq_1``, ``sg13g2_nand2_1``,
       ``sg13g2_nor2_1`` and ``sg13g2_inv_1``, 76 each of
       ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
       ``sg13g2_xor2_1`` and ``sg13g2_buf_4``, 304 ``sg13g2_tielo``
   * - Area
     - 19,857 um²
   * - Share of the other standard cells
     - 1.70% of 1,166,148 um²
   * - Share of the core
     - 0.61%
   * - Largest distance from a standard cell to a cluster centre
     - 143.6 um, against 150 um
   * - Router access, ``make spare-access``
     - 988 of 988 outputs reached, 0 violations
   * - Leakage at the typical corner
     - 0.23 uW, 1.3% of the chip's leakage

Against release 1.2
-------------------

===========================================  ===============  ===============
Figure                                       r33              r35
===========================================  ===============  ===============
setup, slow corner, func and capture         +0.192 ns        +0.140 ns
hold, fast corner, every mode                +0.032 ns        +0.014 ns
scan hold, first flop, fast / slow           +0.056 / +0.319  +0.029 / +0.252
core_clk insertion, slow corner              2.436-2.918 ns   2.418-2.915 ns
clock slew at typical                        120.3 ps         114.8 ps
utilization after the tree and repair        62.5%            63.1%
power, FFT / estimator window                107.6 / 87.7 mW  107.7 / 87.8 mW
supply EM, worst of both windows             71.7%            66.3%
IR drop, FFT window, VDD / VSS               0.40% / 0.46%    0.41% / 0.46%
IR drop, estimator window, VDD / VSS         0.40% / 0.47%    0.39% / 0.46%
DRC with the density rules, LVS              pass             pass
trunk width                                  33 of 33         34 of 34
===========================================  ===============  ===============

Setup lost 0.052 ns, hold 0.018 ns and scan-in hold at the fast corner 0.027
ns, each on a path whose buffering or clock tree followed the placement that
the FIRM clusters shifted. *Release build with spare cells* traces each.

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
       figures for signal wire on TopMetal1 and TopMetal2 read 0 um in r35,
       and they stand in for the item.

Known weaknesses
----------------

- The sample-offset loop pulls in about 90 ppm of offset between the AFE's
  sample clock and the transmitter's. Larger offsets are not followed.
- A link or datapath soft reset in the last 32 words of a symbol packet cuts
  the packet without reporting it as truncated. The spares of this release
  are meant for that fix.
- One mutant of the verification survives, a lost reset on a register that
  is rewritten before every read.
- Hold at the fast corner is +0.014 ns, into ``slot_snr``'s ``A_DIN[27]``;
  the final extraction read 0.016 ns less than the ECO's hold margin.
- The flow's global-route estimate is optimistic against the sign-off
  extraction by about 0.17 ns on average over the 20 worst setup endpoints,
  measured on r23 and not measured again since.
- The clock nets that global routing routes again on their own (30 in r35)
  are routed without the other nets' use of the grid.
- The trunk's obstruction strips exist only between the trunk stage and the
  final stage. A metal-only ECO must put them back (Integration guide).
- The spare reach is a straight-line figure; in Manhattan distance a place on
  the rows can lie up to about 175 um from a cluster centre.
- The spare stage's grid starts a quarter pitch from the west and half a row
  pitch from the south core edge, so 26 clusters were needed for reach, most
  along the SRAM rows and the north and east edges.
- The stage checksums of the Makefile include each input's path, so the
  same build folder named by another path rebuilds every stage.

Views
-----

Written by ``scripts/release_manifest.py`` in ``make views-check`` from the
views of this run (sizes in bytes):

=================================  =================================  ===========  ================================================================
View                               Contents                           Bytes        SHA-256
=================================  =================================  ===========  ================================================================
``prx_chip.gds``                   GDS with seal ring and fill        151,692,424  362b672eca268d951fdbd01e630d50ee00fdcb603f2b95b6417ca9e25035bc72
``prx_chip.lef``                   LEF abstract with bond pads        9,800        f10fed8233efd0ad59e59c3faf1b38ffef70512dfd4f61a7fab85551530b83f7
``prx_chip_slow_1p08V_125C.lib``   Liberty model, slow_1p08V_125C     46,228       0cb3f3b84eb03cb8384813261835af12c63c91b3b4119509df1e03129683b7ca
``prx_chip_typ_1p20V_25C.lib``     Liberty model, typ_1p20V_25C       46,225       2fdd00e6cbeb6834eb14b4ed1faa020a3d9e22b8a09189d584f01a97d1ca17aa
``prx_chip_fast_1p32V_m40C.lib``   Liberty model, fast_1p32V_m40C     46,228       24472843fbb799c33e652e802d352f9971a622a5cf236e7035bd53fc349e7859
``prx_chip.v``                     Netlist for simulation             13,796,457   38461e76965756b0c7177bc8c27abe401ff51e25ab3a7cf3b1f02034ebb1258c
``prx_chip_power.v``               Netlist with supply pins, for LVS  18,889,856   d87425e26600a7f285def636649706e2bbf001d8426021181acbc98904a10283
``prx_chip_slow_1p08V_125C.spef``  SPEF, slow_1p08V_125C              66,777,102   6783d8af87dacb6d0f14a6d23600a2ef82ad40836c92a606567c7afa5b45b212
``prx_chip_typ_1p20V_25C.spef``    SPEF, typ_1p20V_25C                66,777,099   c398cc17e60a1e79747498ae38f0a52ec5a0570f0bde79191ea97851bdcb1c54
``prx_chip_fast_1p32V_m40C.spef``  SPEF, fast_1p32V_m40C              66,777,102   0c534503ce58b16579e9bc8fd07ab5e0f80d7d783ed83351a4b59072e2e926ce
``prx_chip_func.sdc``              SDC, func mode                     16,727       0dbeb2d4bc309dc511890e888891bf3633c250cbc099b42a686d7c27eab76eb2
``prx_chip_shift.sdc``             SDC, shift mode                    22,423       726f3456db849181556d625dfb9c0dc91009ac9f51006fa0b8afac8a9316f1f8
``prx_chip_capture.sdc``           SDC, capture mode                  16,727       90ab8b4d5dbe58ea4b2b901ff6fc65e0319292587daf091f6a28ff5dd98afcc3
=================================  =================================  ===========  ================================================================

Read-back
---------

``make views-check`` read every view back:

- The LEF in OpenROAD: ``prx_chip``, 2,585 um square, 54 pins on 70 bond
  pads.
- Both netlists in OpenROAD against the kit's views: 192,498 instances, 70
  pads and 9 SRAMs, with 50 ports, and 4 supply ports more in the LVS
  netlist.
- Each Liberty model in OpenSTA: 99 arc sets, timed from its clocks into
  10 pF and from its inputs. The pad figures are in the Integration guide.
- The netlist with each corner's SPEF and each mode's SDC in OpenSTA, at the
  slow and fast corners: every worst setup and hold slack equals the sign-off
  report's to the fourth decimal of a nanosecond (func and capture: setup
  +0.1401 ns at slow, hold +0.0138 ns at fast; shift: setup +18.4221 ns).

``make check-pad-order`` found all 70 pads of the GDS in the places and on
the cells of the pad table.

Not read back or not run
------------------------

- The GDS was read only by the pad-order check. Its DRC and LVS are those of
  r35's sign-off, and no LVS was run on the netlist with supply pins.
- The typical SPEF was not timed against sign-off in the read-back; the
  typical Liberty model was read and timed on its own.
- No gate-level simulation was run on the delivered netlist beyond the
  sign-off command's own.
- The strengthened spare check (planned places, marks and tie loads) ran on
  r35's final database after the second ``make signoff`` and passed; the
  ``make signoff`` run itself used the check of 8658855.
- ``make signoff`` was not run a third time at the release commit.
