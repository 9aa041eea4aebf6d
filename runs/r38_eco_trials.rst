Metal-only revision trials on r35's database
============================================

r38 is a series of trials of the release 1.4 revision (Specification, Release
1.4 revision) on the final database of r35, the release 1.3 layout, read from
r35's build folder and never written there. Each trial ran the patch stage
(``flow/eco_patch.tcl``) into a scratch folder and then the route stage
(``flow/eco_route.tcl``) on 6 threads, on 23 December between 00:45 and 03:35
UTC. Trials 8 and 9 went on through the final stage, the GDS and sign-off
runs of the revision. Its spares, taps and joins are the ones that the release
build repeats, because the base is the same.

What the trials changed
-----------------------

The first patch took the nearest free spare of each kind. Its 16 spares and
46 changed nets timed at +1.608 ns of setup at the slow corner and +0.172 ns
of hold at the fast corner on placement parasitics, with the five new flops'
clock arrivals within 30 ps of the tracker's own registers.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Trial
     - Router's result
     - Cause and change
   * - 1
     - ``[ERROR DRT-0218] Guide is not connected to design for net _037339_``
       and 999 more
     - The database keeps the base route's guides of every net, and the held
       nets had become special. The route stage drops a held net's guides.
   * - 2
     - 124, 51, 48, 15 and 10 violations, then 8 for many iterations:
       Metal2 spacing and shorts such as ``u_core.u_host_tx.u_reply.address[3]``
       against ``eco_drain_seen_next`` at a spare multiplexer's output
     - Held nets' Metal2 lay over the spare pins that the nearest spares
       offered, which the router could not reach without moving them. The
       patch stage now passes over a spare whose connected pins are less
       than half open under other nets' Metal2, widened by the spacing.
   * - 3
     - ``Signal 11`` in ``odb::dbITerm::setAccessPoint`` from
       ``drt::io::Writer::updateDbAccessPoints``, after the route
     - The router writes its access points back for every instance and
       stopped on those that the base's routes had stored. The route stage
       clears the stored pin access first (trial 6 showed the route then ends
       normally).
   * - 4
     - 2 violations: ``_040096_`` against ``previous_truncated`` at the
       ``a21o`` that reads the report, and a tie net of cluster 36
     - The report's own net was routed again to reach a new driver. The
       revision now feeds the report's inverter through a multiplexer, so
       the ``truncated`` register's net and wire stay as they were.
   * - 5
     - 1 violation, ``spare_c36_low1`` against ``net23336``, then
       ``[ERROR DRT-0300] Preferred access point is not found``
     - The same stored pin access as in trial 3.
   * - 7
     - 1 violation, ``spare_c36_low2`` against ``spare_c36_low3``
     - Only the tie nets that lost a pin were drawn again, as in the release
       stage. Cluster 36's ties could not be drawn beside the held nets in
       either way, so the settings leave cluster 36 out.
   * - 8
     - 0 violations, 0 antenna nets, 218 s for the stage
     - The release stage as committed.

Trial 8
-------

The patch stage printed, among its lines::

    Patch: cell drain_seen_3    spare_c48_flop1   sg13g2_sdfrbpq_1    161.8 um from the tracker anchor
    Patch: cell truncation      spare_c28_mux0    sg13g2_mux2_1       151.0 um from the cut_n anchor
    Patch: join spare_c74_flop1   CLK     to clknet_leaf_296_core_clk_tap_regs    7 loads, driver 26.7 um away
    Patch: join spare_c48_flop1   RESET_B to net14395                             6 loads, driver 202.7 um away
    Patch: 16 spares used, 47 nets changed
    Timing: 1_patch slow_1p08V_125C worst max slack 0.743 ns over 9 endpoints
    Timing: 1_patch fast_1p32V_m40C worst min slack 0.178 ns over 9 endpoints

The setup margin fell from +1.608 ns to +0.743 ns because the spares with open
pins lie further apart. The worst path starts at the builder's queue count,
runs through the FIFO's next write pointer into the compare, as the full
flag's does, and carries ``wr_empty`` about 900 um west through two buffers.

The route stage printed::

    Route: 74379 nets held as special wires, 0 nets without wire held, 42 s
    Route: the router leaves 0 violations
    Route: antenna check finds 0 nets
    Route: 74379 held wires attached again, 170 trunk obstruction strips taken out
    Route: all 10 trunk nets keep the wires of the trunk stage
    Route: 47 nets routed, 218 s

The sign-off command's ``frozen`` check against r35's database, with the
committed table, printed ``cells_added=0 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=47`` and passed. With ``except`` naming only the
``eco_*`` nets it failed on Metal1 to Metal4 and their vias (12 to 31
changes each, on the tapped nets, the clock leaves, the reset nets and the
ties), and with ``clock_tree`` kept it named the five spare flops, which the
table now lists. The mask comparison of trial 8's GDS with r35's printed
``PASS: no base layer differs; metal masks to cut again: Metal1, Via1,
Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5``, in 120 s on 4 workers.

A whole sign-off run of trial 8's layout (``-D`` for its database, GDS,
the base and the fixed RTL's synthesis) passed 28 checks, ``frozen``,
``equiv``, ``rtl``, ``gatesim``, ``lvs``, ``slack`` and ``electrical`` among
them, with setup +0.140 ns and hold +0.014 ns as in r35, and failed on three::

    FAIL  routing      4 of 6 items passed, 886 s
            fail rules/Metal_Spacing/Metal2: 3 in .../routing/violations.txt: _040906_ and _043759_ at 2022.720 1498.352 um, net12323 and net14392 at 1346.400 1739.848 um, net14395 and net20895 at 1309.440 1989.328 um
    FAIL  drc          3 of 4 items passed, 2147 s
            fail rule/M2.b: 3 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1346.40, 1739.85) in prx_chip, (1309.44, 1989.33) in prx_chip, (2022.72, 1498.35) in prx_chip
    FAIL  record       20 of 21 items passed, 0 s
            fail excepted_endpoints: 10978, recorded as 10958 (within 0.02)

Each marker lay between a net that the revision drew and a held one, beside a
RECT patch of the held net (118,152 patches on 50,265 nets). The path
iterator that drew the held nets as special boxes gives wire segments and
vias but not patches, so the router did not see them. The route stage now
reads the patches from a DEF of the database and holds them too, and checks
every changed net with the router's own checker (``drt::check_drc``), as
sign-off does. That check, run on trial 8's final database, named exactly
the three pairs above. The record item is the revision's excepted endpoints
and is renewed by the release's record run.

Trial 9 repeated trial 8's patch with the corrected route stage::

    Route: 50265 nets with 118152 wire patches
    Route: the router leaves 0 violations
    Route: the checker finds 0 markers between a changed net and another net
    Route: 47 nets routed, 296 s

Its sign-off run of ``routing``, ``drc``, ``frozen``, ``antenna`` and
``lvs`` passed all but the routing check's top-layer 'tool:' row
(``SIGNOFF PARTIAL ... 4 passed; open: routing``).

Before routing, on trial 4's patch (the same logic, with cluster 36 in place
of clusters 28 and 48), ``equiv`` against the fixed RTL's synthesis passed 6
of 6 items in 32 s and ``gatesim`` passed 24 of 24 in 425 s, ``reset_tail``
among them.

The frozen table's top metals
-----------------------------

A copy of trial 9's final database had one VDD box of 10 by 2 um added on
TopMetal1. The committed table failed it::

    FAIL  frozen       18 of 19 items passed, 97 s
            fail layer/TopMetal1: 1 changes: VDD (wire 2000 new at 1000 1001)

A scratch copy of the configuration whose ``layers`` stopped at Metal5, as a
table of Metal1 to Metal5 and their vias would, passed the same database
(``PASS  frozen       15 of 15 items passed``). That copy was not kept.

Not done in r38
---------------

Equivalence and gate simulation were run on trial 8's final netlist in its
whole sign-off run, not on trial 9's, whose logic is the same; the release
build's sign-off runs both on its own final netlist. Trial 9 had no power,
IR or timing run.
