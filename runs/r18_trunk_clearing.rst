Clearing the way for narrow trunk stubs (trial on r17)
======================================================

r17's final layout failed the trunk width check on four Metal2 segments, the
access to ``core_clk_trunk3/A`` and ``core_clk_trunk5/A``. The trunk access
step of r16 (``flow/trunk_access.tcl``) had left them at 0.2 um because a
signal wire ran on the next track: ``net12943`` and ``_005038_`` would have
come 0.18 um from the widened stub, under the rule's 0.42 um. r16's record
named the fix, routing those nets again. This is the second attempt at the
trunk width, after r16's widening alone.

Change
------

``flow/trunk_access.tcl`` now notes every signal net that keeps a stub narrow
by the rule's spacing (supply nets and other ruled nets are left out). After
the step, ``flow/eco.tcl``:

1. drops the wires of those nets inside an incremental global route,
2. runs the step again, which now finds the way clear and widens the stubs,
3. routes the dropped nets with ``detailed_route`` and repairs antennas,
4. routes afresh, alone, any ruled net that is no longer one connected piece,
   with antenna rounds after it (at most three times),
5. runs the step a last time, to widen the access that the router drew again
   near changed pins.

Steps 1 to 3 and 5 are commit 876d017, step 4 commit 63b5582.

Trials
------

Both trials ran in fresh OpenROAD sessions on 4 threads, on a copy of r17's
``9_1_eco.odb`` (the ECO database before the final stage), with the commands
of ``flow/eco.tcl`` copied into a scratch script. They were checked with the
project's trunk width check and with ``signoff run --only routing`` on their
own output folders.

First trial, steps 1 to 3 and 5 (about 15 minutes):

::

    Trunk access: 4 tapered segments, 0 widened, 4 left narrow
    TEST: routing 2 nets again: net12943 _005038_
    Trunk access: 4 tapered segments, 4 widened, 0 left narrow
    [INFO DRT-0199]   Number of violations = 0.
    Trunk access: core_clk_tap has 3 pins in 2 connected pieces
    Trunk access: 8 tapered segments, 8 widened, 0 left narrow

The trunk width check passed on the result (97 segments), but the routing
check found ``core_clk_tap`` open, the same failure that the step's own
connectivity count reported:

::

    FAIL  routing      3 of 6 items passed, 647 s
            fail opens: 1 of 74200 signal nets open: core_clk_tap (core_clk_balance_1_0_023542/A on Metal1 at 1320.045 1328.880 um does not reach core_clk_trunk5/X)
            fail rules/Min_Area/Metal2: 1 ...: core_clk_tap at 1320.480 1296.960 um

The router's repair passes had rerouted pieces of four trunk nets near the
cleared nets (four more tapered segments appeared), as they did in r12 when
the ECO left two trunk nets open.

Second trial, step 4 on the first trial's database (about 12 minutes):

::

    TEST2: routing afresh core_clk_tap
    Trunk access: 10 tapered segments, 10 widened, 0 left narrow
    Trunk access: 0 ruled nets not joined into one piece, 0 widened nets with antenna violations

    check_trunk_width: judged 98 segments against 29660 nearby wires of 74194 other nets
    check_trunk_width: PASS: every trunk segment is at least 2 times its layer's minimum width and keeps the rule's spacing

    OPEN  routing      5 of 6 items passed, 470 s
            fail top_layer: 50 nets above Metal5: afe_clk on TopMetal2 at 105.000 1657.000 um, ... [open: tool: ...]

The opens, rules and other routing items passed; ``top_layer`` is the
pending pad-net row.

=========================================  ===============  ===============  ===============
r17 ``9_1_eco.odb``                        before           first trial      second trial
=========================================  ===============  ===============  ===============
tapered trunk segments left narrow         4                0                0
trunk width check                          fail             pass             pass
ruled nets in one piece (of 10)            10               9                10
routing check opens                        0                1                0
=========================================  ===============  ===============  ===============

Not checked
-----------

The trials did not run inside the ECO stage and did not extract, time, DRC or
LVS the result. They show that the change can clear the four stubs, not what
it does to timing; the closure rebuild (r19) runs it inside the flow, and its
sign-off is the judgement.
