Metal density over the core
===========================

The sign-off DRC of r12 failed the kit's window density rules on Metal2 to
Metal5 (MFil.h, at least 25% metal and metal fill in every 800 um window,
stepped by 400 um). This run finds why the kit's metal fill leaves those
windows short and adds a fill step of the project's own after it. All figures
are from the r12 GDS.

Cause
-----

The r12 density report:

::

    M2Fil.h  9 windows, worst (800, 1200) to (1600, 2000) at 13.924%
    M3Fil.h  7 windows, worst (400, 1200) to (1200, 2000) at 14.242%
    M4Fil.h  7 windows, worst (800, 1200) to (1600, 2000) at 14.584%
    M5Fil.h  6 windows, worst (800, 1200) to (1600, 2000) at 22.785%

The table splits each failing window of r12 into what covers it and what the
kit's fill left empty, in percent of the window (window named by its lower
left corner in um). Routing is the top cell's wires and the router's vias,
SRAM is the macros' own metal, cells are the standard cells' metal and kit
fill is what ``filler.py`` placed, the last three outside the macro outlines.
Halo is the 0.42 um that the kit's fill keeps around all metal and fill,
"under 1 um" is free room too narrow for any fill shape, and "open" is free
room at least 1 um across, which includes the 1.16 um strips between the
kit's own squares on Metal3 to Metal5. SRAM rest is the part of the macro
outlines that is not macro metal. No window holds TRANS, nofill or
NoMetFiller shapes, so the halo is the only keep-out of the kit's fill here,
and the kit puts no blockage over the SRAMs. The totals agree with the r12
report to 0.1 points.

======  ==========  =====  =======  ====  =====  ========  ====  ==========  ====  =========
Layer   Window      Total  Routing  SRAM  Cells  Kit fill  Halo  Under 1 um  Open  SRAM rest
======  ==========  =====  =======  ====  =====  ========  ====  ==========  ====  =========
Metal2  400, 800    20.5   7.2      7.9   0.0    5.5       31.8  8.9         25.5  13.2
Metal2  400, 1200   14.8   9.2      0.0   0.0    5.6       40.4  10.8        33.9  0.0
Metal2  800, 800    16.9   8.6      7.1   0.0    1.2       34.6  7.5         29.1  11.9
Metal2  1200, 400   21.6   6.5      6.6   0.0    8.5       31.9  10.4        24.8  11.2
Metal2  800, 1200   13.9   9.7      2.2   0.0    2.0       39.8  9.0         33.7  3.5
Metal2  1200, 800   14.7   9.3      3.1   0.0    2.3       38.5  8.8         32.7  5.3
Metal2  800, 400    22.8   6.1      14.9  0.0    1.9       25.2  6.0         20.7  25.2
Metal2  1200, 1200  17.1   8.5      6.7   0.0    1.9       34.7  7.9         29.3  11.0
Metal2  1600, 800   21.5   7.1      0.0   3.1    11.2      36.7  12.2        29.7  0.0
Metal3  400, 800    20.2   8.0      8.5   0.0    3.7       29.1  3.8         34.4  12.6
Metal3  400, 1200   14.2   9.7      0.0   0.0    4.5       36.1  4.5         45.2  0.0
Metal3  800, 800    18.4   10.2     7.6   0.0    0.6       33.5  4.6         32.1  11.3
Metal3  1200, 400   21.9   7.9      7.2   0.0    6.8       29.8  3.5         34.2  10.6
Metal3  800, 1200   14.8   11.3     2.4   0.0    1.1       37.8  5.0         39.1  3.3
Metal3  1200, 800   15.9   11.3     3.3   0.0    1.3       37.5  5.1         36.3  5.0
Metal3  1200, 1200  19.0   10.9     7.3   0.0    0.9       35.0  4.8         30.7  10.4
Metal4  400, 800    22.5   5.5      10.0  0.0    6.9       24.2  3.4         38.8  11.0
Metal4  400, 1200   14.8   6.6      0.0   0.0    8.2       30.0  4.5         50.8  0.0
Metal4  800, 800    19.2   6.4      9.0   0.0    3.8       26.0  4.4         40.5  9.9
Metal4  1200, 400   23.5   4.1      8.5   0.0    10.9      22.4  2.7         42.1  9.3
Metal4  800, 1200   14.6   7.4      2.8   0.0    4.4       30.3  5.3         46.9  3.0
Metal4  1200, 800   16.1   5.7      4.0   0.0    6.4       26.4  3.9         49.2  4.4
Metal4  1200, 1200  19.1   5.6      8.4   0.0    5.1       24.7  3.9         43.1  9.3
Metal5  400, 1200   24.8   2.6      0.0   0.0    22.2      21.9  1.0         52.2  0.0
Metal5  800, 800    23.4   9.0      0.0   0.0    14.5      23.7  2.3         50.6  0.0
Metal5  800, 1200   22.8   5.1      0.0   0.0    17.6      24.6  2.0         50.6  0.0
Metal5  1200, 800   23.3   6.2      0.0   0.0    17.1      23.9  1.9         50.8  0.0
Metal5  800, 400    23.5   16.1     0.0   0.0    7.4       26.2  3.0         47.2  0.0
Metal5  1200, 1200  23.3   7.4      0.0   0.0    15.9      25.8  2.7         48.1  0.0
======  ==========  =====  =======  ====  =====  ========  ====  ==========  ====  =========

Routing covers only 3 to 16% of these windows, the standard cells draw no
metal above Metal1, and the SRAMs add at most 15%. The 0.42 um halo around
the routes breaks the rest into channels a few um wide. The kit's Metal fill
macro places a 3.5 um square on a 5 um grid (4 um on a 6 um grid on Metal3
to Metal5) and then a 1 um square on a 2.5 um grid (3 um), each grid at one
origin, and a square goes in only where it lands whole in the free room.
Few channels line up with those grids, so the kit's fill added between 0.6 and 11% on
Metal2 to Metal4 and 7 to 22% on Metal5, while 21 to 52% of each window was
open room at least 1 um across.

Fix
---

``flow/fill_metal.py`` runs after ``filler.py``. For each of Metal1 to Metal5
it measures every window of the kit's density deck (the same 800 um windows
at a 400 um step, with the backup windows at the top and right edges), and
fills only the windows under 32%, seven points over MFil.h. It keeps out of
everything the kit's fill keeps out of (0.42 um around all metal and fill of
the layer, 1 um around TRANS, nofill, slits, NoMetFiller, the seal ring), and
stays off the SRAM outlines on the layers the SRAMs draw (Metal1 to Metal4),
since the macros were characterised without fill. Metal5 fill over the SRAMs
stays allowed, as in the kit's own fill.

The free room is found in 100 um tiles on the given threads, and the tiles
are placed by KLayout's fill with the origin set per free polygon, so that
each channel gets its own grid. Tiles are rectangles on the fill datatype
(22) with sides from 1 to 5 um (MFil.a1, MFil.a2), 0.42 um apart (MFil.b)
and 0.42 um from drawn metal (MFil.c). The passes run from 4 x 4 um squares
through bars of 2 x 5, 1 x 5 and 1 x 2.5 um to 1 um squares, bars along the
layer's routing direction before bars across, and each pass fills only the
windows still under 32% and what the earlier passes left. Since the fill
grid is set per part of a free polygon, tiles of neighbouring parts can come
closer than 0.42 um, and the script drops one tile of each such pair (at most
71 of a pass on r12).

The script's report on the r12 GDS, with 4 threads:

::

    Metal fill: Metal2 windows 13.92 to 43.91%, worst at 800,1200, OUTSIDE 25 to 75%, 14 s
    Metal fill: Metal2 has 1.320 mm2 free in 17 windows, 24 s
    Metal fill: Metal2 4 x 4 um tiles in 17 windows, 607 placed, 0 dropped, 29 s
    Metal fill: Metal2 2 x 5 um tiles in 15 windows, 10660 placed, 10 dropped, 47 s
    ...
    Metal fill: Metal2 1 x 1 um tiles in 5 windows, 32174 placed, 34 dropped, 140 s
    Metal fill: Metal2 added 0.392 mm2, Metal2 windows 31.06 to 46.01%, worst at 800,1200, within 25 to 75%
    ...
    Metal fill: TopMetal1 covers 52.5% of the chip, within the kit's 25 to 70%
    Metal fill: TopMetal2 covers 47.0% of the chip, within the kit's 25 to 70%
    Metal fill: layer     worst before  worst after  highest after  chip after
    Metal fill: Metal1          27.61%       38.21%         54.73%      46.30%, chip within 35 to 60%
    Metal fill: Metal2          13.92%       31.06%         46.01%      41.20%, chip within 35 to 60%
    Metal fill: Metal3          14.24%       33.77%         54.90%      48.43%, chip within 35 to 60%
    Metal fill: Metal4          14.58%       35.20%         55.52%      49.17%, chip within 35 to 60%
    Metal fill: Metal5          22.78%       35.86%         54.42%      48.74%, chip within 35 to 60%
    Metal fill: wrote prx_chip.gds, 321 s

The whole step took 5.5 minutes on 4 threads, most of it in the eight
Metal2 passes (2 minutes) and the Metal1 measurement (40 s). That is longer
than the kit's fill; with the Makefile's 8 threads the tiled parts run
faster, but the passes themselves run on one thread. Metal1 was not failing, but
its worst window was 27.61%, so it was filled as well, with 32,073 bars of
5 x 2 um in 8 windows.

Before and after
----------------

Worst window per layer on r12 (the r12 report for Metal2 to Metal5, the
script's own measurement for Metal1, which the report does not list because
it passed) and after this step (the script's measurement), with the chip-wide
density from the kit's density deck:

=========  ============  ===========  =================  ============  ===========
Layer      Worst before  Worst after  Highest after      Chip before   Chip after
=========  ============  ===========  =================  ============  ===========
Metal1     27.61%        38.21%       54.73%             41.50%        46.30%
Metal2     13.92%        31.06%       46.01%             35.34%        41.21%
Metal3     14.24%        33.77%       54.90%             42.39%        48.43%
Metal4     14.58%        35.20%       55.52%             43.27%        49.27%
Metal5     22.79%        35.86%       54.42%             44.04%        48.74%
TopMetal1  n/a           n/a          n/a                52.46%        52.46%
TopMetal2  n/a           n/a          n/a                46.97%        46.97%
=========  ============  ===========  =================  ============  ===========

The windows must stay within 25 to 75% (MFil.h, MFil.k) and the chip within
35 to 60% (Mn.j, Mn.k) and 25 to 70% for the top metals (TM1.c, TM1.d, TM2.c,
TM2.d). The script's window figures matched the r12 report on every failing
window of Metal2 to Metal5 before the fill, to 0.01 points. It counts wires
over an SRAM outline only as the SRAM's own metal, so it errs low by the pins
they land on; its chip figure for Metal4 is 0.1 points under the deck's.

Checks
------

The kit's density deck (``run_drc.py --density_only``, 4 threads) on the r12
GDS with this step's fill:

::

    Metal1     Density % = 46.30%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 41.21%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 48.43%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 49.27%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 48.74%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 52.46%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % = 46.97%  [Min = 25.00%,  Max = 70.00%]
    KLayout DRC Check Passed: No DRC violations detected in the layout.

No density rule fires, neither MFil.h nor MFil.k in any window nor the
chip-wide rules. The deck took 27 minutes.

On the r12 GDS without it, the same deck in the r12 sign-off gave the
MFil.h failures listed under Cause, and the script's own measurement of that
GDS reports the four layers outside 25 to 75%.

The kit's width and spacing rules were checked in two ways. The kit's main
deck with FEOL off (its metal, via, Metal(n):filler and seal ring tables) ran on a
250 x 250 um clip at (900, 1400) in the worst window, once on r12 and once
with the new fill, and found the same 227 markers in both. All of them lie
on the clip's edge (wires and vias cut by the clip), and none is a filler
rule (MnFil.a2, MnFil.c). The kit's extra filler rules, which sit in its
maximal deck (MnFil.a1 width, MnFil.b space, MnFil.d space to TRANS), ran
over the whole chip as a small deck of the same four checks on Metal1 to
Metal5 fill, kit fill and new fill together, and found nothing. The maximal
deck itself ran on the clip of the first version only, and its result was
not kept, so it gives no verdict here.
A first version of the script failed that check with 257 MnFil.b markers
between its own tiles, which is why it now drops tiles that come too close.

Makefile
--------

The ``gds`` recipe should have ``filler.py`` write ``prx_chip_metal.gds``
and run this step after it to write ``prx_chip.gds``, with
``flow/fill_metal.py`` among the prerequisites:

::

    $(FINAL)/prx_chip.gds: $(FINAL)/prx_chip.odb flow/gds.py flow/fill_frontend.py flow/fill_metal.py
    ...
    	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/filler.py \
    		-rd output_file=$(FINAL)/prx_chip_metal.gds -rd no_activ $(FINAL)/prx_chip_frontend.gds 2>&1 | tee -a $(FLOW_BUILD)/logs/11_gds.log
    	klayout -zz -r flow/fill_metal.py -rd input=$(FINAL)/prx_chip_metal.gds -rd output=$@ \
    		-rd top=prx_chip -rd threads=$(THREADS) 2>&1 | tee -a $(FLOW_BUILD)/logs/11_gds.log

The Makefile does not have this change yet.

Not checked
-----------

The full main and maximal decks did not run on the filled chip, so the width
and spacing of the new fill against drawn metal (MnFil.c) are checked only on
the clip; the new fill lies inside the free room that the script grows 0.42 um
from all metal, which is the same rule. The added fill was not extracted, so
its capacitance on the core's nets and the timing after it are not known;
the Metal1 fill sits between the standard cell rows' wires and the Metal2 to
Metal4 fill beside the routes. LVS was not run on the filled GDS, and the
sign-off has not been run on it. The Makefile change above still has to be
made and ``make gds`` run again.
