TopVia2 over the pads and the core ring's spacing
=================================================

The sign-off command passed DRC on r48, but the layout of f198c64 has
TopVia2 shapes of the wrong width and space inside the supply pads
(``TV2.a``, ``TV2.b``), which the kit's main deck finds on a cut-out of the
pad ring, and the core ring's two conductors are 3 um apart along the north
and south sides, under the kit's recommended 5 um beside TopMetal2 lines
wider than 5 um (``TM2.bR``). Run r49 rebuilt
release 2.1 with both repaired, from an empty build folder on this machine,
and adds the project's own check *Kit DRC of the periphery*.

Cause
-----

The power grid stage joins the pad connections to the ring with a grid of
pdngen's over the existing shapes (``add_pdn_connect`` from TopMetal1 to
TopMetal2). That grid joined every overlap of the two top metals of ``VDD``
and ``VSS``, the pins of the twelve supply pads' bond pads and of the six
``VDD`` pads among them, and drew an array of 0.9 um cuts at a 1.96 um pitch
over each. The kit's bond pad and ``VDD`` pad already join those pins with
cuts of their own on other pitches (144 in the bond pad, 224 on a 2 um pitch
over the ``VDD`` pad's pin), so the two sets of cuts merged into wider
shapes with narrow gaps. Two of the arrays in the DEF of f198c64's power
grid stage::

  ( 105000 1009000 ) via6_7_70000_70000_35_35_1960_1960     bond pad, west VSS
  ( 482000 289000 ) via6_7_65000_15000_7_33_1960_1960       VDD pad pin, south

The sign-off command takes the kit's pads and bond pads as black boxes and
checks only spacing and shorts against their metal, so it does not see the
merged cuts. The ring's spacing came from ``ring_spacing_um`` (3 um).

The power grid stage of f198c64, rebuilt here, streamed with
``flow/gds.py`` and cut to the band between the die edge and the core, gives
with the kit's main deck and extra rules:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Rule, outside the core
     - f198c64
     - 9b1eaa4
   * - ``TV2.a``
     - 4,584
     - 0
   * - ``TV2.b``
     - 8,420
     - 0
   * - ``Pad.kR`` (TopVia2 under the pad opening, outside the bond pad's own cells)
     - 7,989
     - 0
   * - ``Pad.gR`` (TopMetal1 enclosure of TopVia2 in the pad)
     - 140
     - 0
   * - ``TM1.b``, south ``VSS`` bridge beside a strap
     - 3
     - 3

The three ``TM1.b`` markers are the notch that the final stage fills
(``Final: VSS TopMetal1 gap filled at (664.00, 374.12) to (665.16, 388.12)
um`` in r49). The kit's ``TM2.bR`` gives no marker with the KLayout of this
machine, on the ring or on a drawn case of two 14 um lines 3 um apart over
360 um, so no run of the kit's deck here shows it. A one-off probe under
the rule's figures finds the ring's two gaps (Not checked).

Fix
---

- ``flow/pdn.tcl`` removes every TopVia2 array that pdngen laid inside an
  area where a pad's or bond pad's own pin has both top metals, 18 arrays
  (12 bond pads, 6 ``VDD`` pads). The ``VSS`` pads' connection arrays, over
  a TopMetal1 pin with no TopMetal2 above it, stay.
- ``ring_spacing_um`` is 5 um, so the ring's outer conductor lies 2 um
  further out. The core, its grid and the placement are unchanged.
- The east ``VDD`` pad's IR source in ``signoff/prx_chip.toml`` lay on the
  removed array over the pad's pin. Its point is now on the pad's TopMetal2
  connection, at (2285.0, 1143.0) um. r49's first sign-off run stopped ir in
  both windows with ``power.sources: ['TopMetal2', 2285.0, 1159.5] lies on no
  wire of VDD``, and passed every other check it had run.
- ``scripts/check_periphery_drc.py`` (own check ``periphery drc``) cuts the
  band from the die edge to 5 um inside the core out of the final GDS and
  runs the kit's ``run_drc.py`` on it with the main deck and the extra rules.

r49
---

The machine had no build folder left, so r49 built every stage from
synthesis in an empty one, on 8 threads on 26 December. The flow started at
07:05 UTC and was restarted twice from the stage that changed while the fix
was written, the second time from the power grid stage at 07:37 with the
flow inputs of 9b1eaa4. The GDS was written at 08:21. The power grid stage
printed::

  Power grid: 12 pad connections of 14.0 um
  Power grid: removed 18 TopVia2 arrays over 30 pad pin areas that join both top metals

``make signoff SIGNOFF_RECORD=--record`` at 51b4f0a ran from 08:22 and
stopped ir in both windows on the east ``VDD`` pad's source, as above. Every
other check of the whole run passed except the routing 'tool:' row. After
745426c moved the source, ``make signoff SIGNOFF_RECORD=--record`` ran
again from 08:54 to 10:01 on the same build folder, with no stage built
again. It printed::

  SIGNOFF OPEN prx_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PARTIAL prx_chip_est (not signed off): 5 passed; not run: lock, design, coverage, ...
  SIGNOFF PARTIAL prx_chip-release_1_4 (not signed off): 0 passed; open: rtl; not run: lock, design, bench, ...
  own-checks: 7 passed, 0 failed
  scan hold: worst 0.040 ns at fast_1p32V_m40C on the sign-off extraction
  scan hold: worst 0.380 ns at slow_1p08V_125C on the sign-off extraction

The sign-off command's DRC with the density rules and LVS passed, as in r48.
The release run (``signoff run signoff/prx_chip.toml --release --out
build/signoff/release -j 4``) ran on r49's build folder from 09:28 to 10:00
and printed::

  SIGNOFF FAIL prx_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The release bars allow no open item, so the routing check's 'tool:' row
fails there. The record passed 21 of 21 items against r49's
``runs/signoff.csv``. Its DRC notes, as at every release run of this size::

  note: the kit's extra rules were not run: this is a release of over 10,000 cells
  note: not counted: 885 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The own check of the periphery printed::

  periphery drc: 5610 markers lie wholly inside the core, along the cut or in the core's own cells, and are not counted
  periphery drc: PASS: no marker of the kit's main and extra decks outside the core, density left out (1489 of the kit's pads set apart)

It ran 29 minutes with 8 processes, beside the release run and the views.
Its 1,489 set-apart markers are ``Pad.fR`` on every metal (885), ``Pad.kR``
in the bond pad's own layout (576, the 144 cuts of each of its four
orientations, reported once each) and ``Pad.d1R`` (28). The 5,610 markers
inside the core lie along the cut, in the clipped SRAM edges, standard cells
and fill.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r48
     - r49
   * - Setup slack, func at slow
     - +0.166 ns
     - +0.166 ns
   * - Hold slack at fast
     - +0.034 ns
     - +0.034 ns
   * - Power, FFT and estimator windows
     - 73.99, 66.95 mW
     - 73.99, 66.95 mW
   * - IR drop, FFT and estimator windows
     - 0.33%, 0.34%
     - 0.33%, 0.34%
   * - Supply EM, worst
     - 54.5%
     - 54.5%
   * - Worst pad connection, EM (FFT window, VSS)
     - not recorded
     - 16.7%
   * - Clock insertion from the pad
     - 2.159 to 2.676 ns
     - 2.159 to 2.677 ns
   * - TopVia2 markers of the kit's decks in the band
     - not run (the power grid stage of f198c64: 13,004)
     - 0

``runs/signoff.csv`` of r49 differs from r48's in one line, the FFT window's
power written as 73.994 where r48 wrote 73.9938. The core's placement,
clock tree and routing come out as in r48 by every sign-off figure. r48's
database is not on this machine, so the two layouts were not compared file
by file.

Hand-off views
--------------

``make views``, ``make views-check`` and ``make check-pad-order`` ran on
r49's build folder after its sign-off run. Every slack read back from the
views equals the sign-off run's, and the pad order of the GDS equals the
table (70 pads, 0 differ). The views of r49, as ``make views-check`` wrote
their manifest:

=================================  =================================  ===========  ================================================================
View                               Contents                           Bytes        SHA-256
=================================  =================================  ===========  ================================================================
``prx_chip.gds``                   GDS with seal ring and fill        151,404,012  c4c27f1b674bd293a7107d6974781117d14da26f2035d31eb3f7a43077d6337c
``prx_chip.lef``                   LEF abstract with bond pads        9,800        f10fed8233efd0ad59e59c3faf1b38ffef70512dfd4f61a7fab85551530b83f7
``prx_chip_slow_1p08V_125C.lib``   Liberty model, slow_1p08V_125C     46,227       472cc565bd9a2cd3cdfe9942d5c39407ef52b4fb1ffb18aebdb094fa62465493
``prx_chip_typ_1p20V_25C.lib``     Liberty model, typ_1p20V_25C       46,224       d1bd842b038b15dd19ea803c89da49853ab27f11c180e7d84fc8fd1f555b28c2
``prx_chip_fast_1p32V_m40C.lib``   Liberty model, fast_1p32V_m40C     46,227       e351c676126896820bab3404bfc6c5fe81e1d103897ad259953a13e7b55ff52c
``prx_chip.v``                     Netlist for simulation             13,897,384   ddde172431d5fa179e0c9f5f7d0afdb87be79fbf58e88c02591176feabab1dd5
``prx_chip_power.v``               Netlist with supply pins, for LVS  19,009,377   8f166fbbf30cba97625f1e117c14d9ca43d65b0defab92932e489ea9a9bd6210
``prx_chip_slow_1p08V_125C.spef``  SPEF, slow_1p08V_125C              66,770,933   383b0915cf1ddb46f4372391af5b54ae8f7b0a00e33443c194bf54b1f0989f6d
``prx_chip_typ_1p20V_25C.spef``    SPEF, typ_1p20V_25C                66,770,930   ea2fcaa3364fb3b0b07a6d9814983413d88b7eb7d4b447527284eaf5224b2de6
``prx_chip_fast_1p32V_m40C.spef``  SPEF, fast_1p32V_m40C              66,770,933   386e1bd4b38722d8d496f03b367a78e877814a6870876c5c889f0f5f8d94d88b
``prx_chip_func.sdc``              SDC, func mode                     16,727       0dbeb2d4bc309dc511890e888891bf3633c250cbc099b42a686d7c27eab76eb2
``prx_chip_shift.sdc``             SDC, shift mode                    22,423       726f3456db849181556d625dfb9c0dc91009ac9f51006fa0b8afac8a9316f1f8
``prx_chip_capture.sdc``           SDC, capture mode                  16,727       90ab8b4d5dbe58ea4b2b901ff6fc65e0319292587daf091f6a28ff5dd98afcc3
=================================  =================================  ===========  ================================================================

=======  ===============  =====  =========  =============  ===============  ==============  =======
Mode     Corner           Check  View (ns)  Sign-off (ns)  Difference (ns)  Difference (%)  Verdict
=======  ===============  =====  =========  =============  ===============  ==============  =======
func     slow_1p08V_125C  setup  0.1658     0.1658         0.0000           0.00            pass
func     slow_1p08V_125C  hold   0.1384     0.1384         0.0000           0.00            pass
func     fast_1p32V_m40C  setup  5.1027     5.1027         0.0000           0.00            pass
func     fast_1p32V_m40C  hold   0.0337     0.0337         0.0000           0.00            pass
shift    slow_1p08V_125C  setup  19.3246    19.3246        0.0000           0.00            pass
shift    slow_1p08V_125C  hold   0.1386     0.1386         0.0000           0.00            pass
shift    fast_1p32V_m40C  setup  24.7013    24.7013        0.0000           0.00            pass
shift    fast_1p32V_m40C  hold   0.0337     0.0337         0.0000           0.00            pass
capture  slow_1p08V_125C  setup  0.1658     0.1658         0.0000           0.00            pass
capture  slow_1p08V_125C  hold   0.1384     0.1384         0.0000           0.00            pass
capture  fast_1p32V_m40C  setup  5.1027     5.1027         0.0000           0.00            pass
capture  fast_1p32V_m40C  hold   0.0337     0.0337         0.0000           0.00            pass
=======  ===============  =====  =========  =============  ===============  ==============  =======

Not checked
-----------

- ``TM2.bR`` cannot be shown by the kit's deck here (see Cause). A one-off
  probe, not a project check, ran KLayout's ``space`` check on TopMetal2
  (134/0) with the rule's figures, 5 um over a projection of more than
  50 um, and kept the pairs that touch a line wider than 5 um. On the power
  grid stage of f198c64 it found the ring's two gaps,
  ``(369.16,371.12;2215.64,371.12)|(2211.64,374.12;373.16,374.12)`` and
  ``(373.16,2211.4;2211.64,2211.4)|(2215.64,2214.4;369.16,2214.4)``, whose
  centres are (1292.40, 372.62) and (1292.40, 2212.90) um. On r49's final
  GDS, fill included, it found none.
- The density rules were not run on the band. The sign-off command's DRC
  ran them on the whole die and passed.
- A marker that a deep run reports inside a cell is judged at one example of
  the cell's placements.
