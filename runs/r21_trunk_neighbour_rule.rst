A spacing rule for the nets cleared from trunk stubs (trial on r19)
===================================================================

This is the third attempt at the trunk width, after r16 (widening the
tapered access) and r18/r19 (routing the blocking signal nets again). It was
tried on a copy of r19's ECO database only and is not in the flow: the patch
that it ran is ``runs/r21_trunk_neighbour_rule.patch`` (against commit
a263462), and the flow stays as r20 built it.

Cause it addressed
------------------

In r19 the ECO's clearing step dropped ``net16019``, widened the stub of
``core_clk_balance_1_0_2_net23537`` at (1323.26, 1337.39) and routed the net
again. The router drew the trunk's pin access again at the layer's width and
put ``net16019`` back beside it, 0.216 um from where the wide stub would be.
The router keeps only the layer's spacing to a tapered stretch of a ruled
net, so nothing made it keep the rule's 0.42 um there.

Change tried
------------

Before the cleared nets are routed again they get a non-default rule of their
own, ``trunk_neighbour``: the layer's width, and a spacing of the trunk rule's
0.42 um plus the 0.1 um half-width that the widening adds (0.52 um on Metal2
to Metal5). The trunk access step and the ECO then count only nets with the
``core_clk_trunk`` rule as trunk nets.

Result
------

OpenROAD on 3 threads, about 35 minutes, on r19's ``9_1_eco.odb``:

::

    Trunk access: core_clk_balance_1_0_2_net23537 Metal2 at (1323.26, 1337.39) to core_clk_balance_1_0_223538/X left narrow, net16019 would come 0.216 um from it
    ECO: routing 1 nets again around narrow trunk stubs: net16019
    ECO: rule trunk_neighbour, spacing Metal2 0.52 Metal3 0.52 Metal4 0.52 Metal5 0.52 um
    Trunk access: 1 tapered segments, 1 widened, 0 left narrow
    ECO: routing 2 ruled nets afresh, in pieces after the clearing: core_clk_in core_clk_tap
    Trunk access: core_clk_trunk2_net Metal2 at (1296.86, 1646.30) to core_clk_trunk3/A left narrow, clknet_leaf_226_core_clk_tap_regs would come 0.180 um from it
    Trunk access: 13 tapered segments, 12 widened, 1 left narrow

    check_trunk_width: FAIL: narrower than 2 times the minimum: core_clk_trunk2_net on Metal2 at (1296.86, 1646.3) to (1297.06, 1648.18) is 0.2 um wide
    check_trunk_width: FAIL: closer than the rule: clknet_leaf_226_core_clk_tap_regs on Metal2 comes 0.28 um from core_clk_trunk2_net at (1296.86, 1646.3), under the rule's 0.42 um

The cleared stub widened, but the route of ``net16019`` broke
``core_clk_in`` and ``core_clk_tap`` into pieces. Routed afresh, they came
out whole, and the router's repair passes redrew 13 tapered stretches of the
trunk, one of which now has a clock leaf net 0.18 um from its wide form. The
count of narrow stubs is the same as r19's (one), at another pin.

Conclusion
----------

Three attempts have missed the trunk width, each by one or two stubs. Every
route after the trunk is drawn, including the ECO's own, redraws the trunk's
pin access at the layer's width and lets any net come within the layer's
spacing of it, so a fix after routing moves the miss to another pin. What
would remove the cause is a router that keeps a ruled net's spacing on its
tapered access, or pin access drawn at the rule's width before detailed
routing and held fixed; neither was tried here.

Not checked: timing, DRC, LVS and the routing check of the trial database.
