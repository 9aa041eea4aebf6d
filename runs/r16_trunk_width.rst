Trunk pin access at the rule's width
====================================

The trunk width check failed on r12 because the detailed router tapers every
ruled net near its pins. Within a few track pitches of a cell pin it draws the
path at the layer's default width and marks it ``TAPER``, whatever the net's
non-default rule asks for. On the core_clk trunk these are Metal2 stubs of 1.0
to 2.3 um between the Via1 on a buffer's Metal1 pin and the first 0.4 um
segment, and two Metal3 stubs at the pad's ``p2c`` pin. OpenROAD's router keeps
this tapering behind an internal setting that ``detailed_route`` does not
offer, so the router cannot be made to draw the access at the rule's width.

Fix
---

``flow/trunk_access.tcl`` runs on the routed database. It decodes the wire of
every net with a non-default rule and re-encodes each tapered path that has
real segments with the net's rule on that layer. Centre lines, vias, patches
and end extensions do not change. Each stub is widened alone. It stays wide
only if it keeps the rule's spacing to other nets' wires (measured as the
trunk width check measures it) and the router's checker (``check_drc``) finds
no new violation in a box 3 um around it. Otherwise the stub is put back and
reported by name. At the end the step walks each ruled net's wire and pins to
confirm that it is still one connected piece, and checks antennas on the nets
that it changed.

Result on r12
-------------

The step ran on a copy of r12's ``9_route.odb`` (before the ECO) on 4 threads
in about 5 minutes, most of it in the 40 box checks, each of which reads the
design into the checker again. Of 22 tapered segments it widened 20:

::

    Trunk access: core_clk_trunk3_net Metal2 at (1297.34, 1464.86) to core_clk_trunk4/A widened, 0 violations in its box before and after
    Trunk access: core_clk_trunk4_net Metal2 at (1298.30, 1298.54) to core_clk_trunk5/A left narrow, net11931 would come 0.216 um from it
    Trunk access: core_clk_trunk4_net Metal2 at (1297.34, 1298.54) to core_clk_trunk5/A left narrow, net11931 would come 0.216 um from it
    Trunk access: 22 tapered segments, 20 widened, 2 left narrow
    Trunk access: 0 ruled nets not joined into one piece, 0 widened nets with antenna violations

=========================================  ===============  ===============
r12 ``9_route.odb``                        before           after
=========================================  ===============  ===============
trunk segments under 0.4 um (of 205)       22               2
trunk width check problems                 24               4
check_drc on the whole die                 21               21, the same
ruled nets in one piece (of 10)            10               10
=========================================  ===============  ===============

The trunk width check still fails after the step. The two stubs left narrow
are the L-shaped access of ``core_clk_trunk4_net`` to ``core_clk_trunk5/A``.
``net11931`` comes down on the next Metal2 track to its own Via1 at (1298.88,
1298.22) and is already 0.356 um from the narrow stub, under the rule's
0.42 um, so two of the four problems are spacing ones that a wider stub would
only make worse. Clearing them means routing ``net11931`` again.

The 21 checker markers are the same before and after. All are Metal2 spacing
markers within one trunk net at the jogs of its 0.4 um wire (on
``core_clk_trunk0_net``, ``core_clk_trunk1_net``, ``core_clk_trunk3_net``,
``core_clk_trunk4_net`` and ``core_clk_tap``), and the router's own last
iteration in r12 reported none. They are not from this step and are left for
a separate look.

The r12 figure of 5 narrow segments out of 100 is from the final database,
after the ECO had routed the trunk again. The step is meant to run after the
ECO's reroute as well, and it was not run on the final database here.

Not checked
-----------

The step ran in a fresh session on a read database, not inside
``flow/route.tcl`` or ``flow/eco.tcl`` after ``detailed_route``, and no full
flow was run with it. The kit's DRC decks and LVS did not see the widened
stubs, and parasitics were not extracted again. The router's patch rectangles
on the trunk nets (0.2 um wide, for minimum area) are not read by the trunk
width check and were left as they are.
