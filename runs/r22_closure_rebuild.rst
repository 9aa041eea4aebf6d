Closure rebuild with the 50 um rail feed and the stub clearing
==============================================================

Three builds from one set of stage results. r19 built the chip from an
empty build folder with the power grid change for supply EM and the trunk
stub clearing. r20 repeated it from a clean clone at a later commit, to
show that the build repeats. r22 is r19's build folder with one more stage
fix at the final stage, and its whole sign-off is the closure verdict.

RTL checksum ``688db5b6e6b2`` (64,134 cells counted by sign-off), as in r17.
Every flow stage ran on 8 threads.

Changes since r17
-----------------

- Power grid (commit fcfd52d): TopMetal1 straps 4 um wide at a 50 um pitch,
  in place of 8 um at 100 um. r17's supply EM miss was a Metal1 rail segment
  at 145% of its bound beside a via stack at x 792 um, just above
  ``fft_b0``: five buf_16 clock buffers in the two rows on that rail within
  55 um (``clkbuf_7_5__f_core_clk_tap_regs``, ``clkload199``,
  ``clkload122``, ``clkbuf_5_0_0_u_core.u_fft.pipe_clk``,
  ``clkbuf_5_1_0_u_core.u_fft.pipe_clk``) drew 0.24 mW, 0.2 mA, from the
  sign-off power run's instance table. With a stack every 50 um, a rail feeds
  at most 25 um of row on either side of one. The TopMetal1 metal and the
  Metal2 and Metal4 tracks under via stacks (8 um in every 50 um) are the
  same as before.
- Trunk stub clearing in the ECO (commits 876d017 and 63b5582, trial r18).
- Final stage (commit 3be75cc): fills any gap under the layer's spacing
  between two shapes of one supply net on TopMetal1 and TopMetal2.
- Sign-off configuration (commit 3be75cc): the north VSS pad connection's IR
  source point moves from x 541 to 556.5 um, where the connection now lies.
- Sign-off record (commit ad1326d): 17 exceptions and 10,958 excepted
  endpoints, renewed with ``signoff run --only exceptions --record``.

r19: the build
--------------

``make signoff`` in a clone of commit 876d017 with an empty build folder,
started 22:40 UTC. At 23:30, during detailed routing, the clone was
fast-forwarded to 63b5582, which changes only ``flow/eco.tcl``; no stage
before the ECO reads that file, and the ECO started at 23:55 with it.

==============================  ======================================
Stage                           Result
==============================  ======================================
synthesis to floorplan          2 minutes
global and detailed placement   WNS +0.30 ns (flow view, 0.2 ns margin
                                kept)
clock tree                      WNS -0.015 ns, hold +0.041 ns with
                                placement parasitics
global route                    0 overflow; WNS +0.021 ns, +0.281 ns
                                after repair (flow view)
detailed route                  43 minutes, 0 violations after two
                                antenna rounds; trunk access: 19
                                tapered segments, 18 widened
ECO on the sign-off extraction  setup -0.048 to +0.104 ns, hold -0.157
                                to +0.030 ns, 153 cells new or
                                resized, 314 nets routed again;
                                ``net16019`` cleared and routed again;
                                56 minutes
GDS                             21 minutes
whole sign-off                  58 minutes (-j 8)
==============================  ======================================

Global-route estimate against the sign-off extraction of r19's routed
database (``scripts/rc_correlation.py``, func mode, slow corner, 20 worst
endpoints): max 0.393 ns, mean 0.123 ns (r17: 0.287 and 0.222). The two
worst are ``u_mult_ir.partial_high[15]`` and ``[14]`` (+0.393 and +0.372
ns); the estimator pass's endpoints are off by 0.06 to 0.21 ns.

r19's sign-off printed::

    SIGNOFF FAIL prx_chip (not signed off): 26 passed; failed: ir, drc, record; open: routing; not applicable: frozen, rebuilt, levels, faults

- ir stopped on VSS: ``power.sources: ['TopMetal2', 541.0, 2275.0] lies on
  no wire of VSS``. With straps every 25 um the north VSS connection had
  slid to x 549.5 to 563.5 um to clear the VDD straps.
- drc: one TM1.b marker (TopMetal1 space or notch, 1.64 um) at (664.58,
  381.12): the south VSS pad bridge (x 650 to 664 um) ended 1.16 um beside a
  VSS strap.
- record: the exceptions figures of r12's record (18 and 10,962).

Setup +0.165 ns at the slow corner, hold +0.030 ns at the fast corner, and
every other check but routing's pending row passed. The own checks: supply
EM judged the FFT window's VDD at 75% at worst and then stopped, since the
VSS current file did not exist; clock insertion 2.470 to 3.217 ns, pass;
trunk width failed on one stub (below); scan hold +0.043 ns at the fast
corner.

r20: the repeat
---------------

``make signoff`` in a clean clone of commit a263462 (which changes only
records over 63b5582) with an empty build folder, started 23:30 UTC on the
same machine beside r19. ``cmp`` found its ``8_grt.odb``, ``9_route.odb``
and ``final/prx_chip.odb`` byte for byte equal to r19's. Its GDS first differs
from r19's at byte 18, inside the library record's date fields; the two GDS
files were not compared further or shape by shape. r20 was stopped during its sign-off, once r19's
results had shown the two fixes above, and gave no verdict.

r22: the closure verdict
------------------------

``make signoff`` in a clean clone of commit 3be75cc over a copy of r19's
build folder, started 02:22 UTC. By the stages' content stamps only the
final stage and what follows ran again; the final stage filled the one gap::

    Final: VSS TopMetal1 gap filled at (664.00, 374.12) to (665.16, 388.12) um
    Final: 1 supply gaps under the layer's spacing filled on TopMetal1 and TopMetal2

During the GDS stage, before the sign-off started, the clone was
fast-forwarded to ad1326d (the renewed record, and records).

The whole sign-off (about an hour on 8 jobs) printed::

    SIGNOFF OPEN prx_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

=====================================  ==========================================
Item                                   r22
=====================================  ==========================================
setup, slow corner, func and capture   +0.165 ns, ``product_add`` to
                                       ``u_pass.y_re_d[12]``
hold, fast corner, every mode          +0.030 ns
shift setup, slow corner               +18.355 ns
clock slew at typical                  131.9 ps (at most 150)
slew, capacitance, fanout              0 pins over
power, FFT and estimator windows       107.9 mW and 87.9 mW
IR drop, FFT window                    VDD 0.40%, VSS 0.48% (at most 1.6%)
IR drop, estimator window              VDD 0.39%, VSS 0.47%
DRC with density, LVS, antenna         pass, 0 markers
routing                                open on the pending ``top_layer`` row
                                       only (the 50 pad nets at their bond
                                       pads); TopMetal1 and TopMetal2 signal
                                       wire 0 um
record                                 21 of 21 figures within 2%
=====================================  ==========================================

The estimator window's power and IR ran as the second sign-off run of
``make signoff`` (``--only power,ir -D window=est``).

Own checks and scan hold, from the same ``make signoff``:

::

    check_reset_x: PASS ... through 692 core_clk, 144 afe_clk and 144 host_clk cycles
    check_scan_shift: PASS: all 16 chains shift their pattern in exactly their length
    check_em: fft VDD: ... 0 over the limit; worst Metal1 75%
    check_em: fft VSS: ... 10 over the limit; worst Metal1 119%
    check_em:   119.0% of the limit: rail on Metal1 at (2191.87, 1224.72) to (2197.88, 1224.72), 0.1675 mA in 0.44 um
    check_em: est VDD: ... 0 over the limit; worst Metal1 69%
    check_em: est VSS: ... 4 over the limit; worst Metal1 112%
    check_em: FAIL: 14 segments exceed 40% of the LEF limit at 1.25 times the window's current
    check_clock_insertion: insertion from 2.470 ns to 3.217 ns against at most 3.500 ns
    check_trunk_width: FAIL: narrower than 2 times the minimum: core_clk_balance_1_0_2_net23537 on Metal2 at (1323.26, 1337.39) to (1323.46, 1339.9) is 0.2 um wide
    check_trunk_width: FAIL: closer than the rule: net16019 on Metal2 comes 0.35609 um from core_clk_balance_1_0_2_net23537 at (1323.26, 1337.39), under the rule's 0.42 um
    own-checks: 3 passed, 2 failed (supply EM, trunk width)
    scan hold: worst 0.043 ns at fast_1p32V_m40C on the sign-off extraction
    scan hold: worst 0.494 ns at slow_1p08V_125C on the sign-off extraction

Supply EM
~~~~~~~~~

The FFT band's miss of r17 is gone: VDD's worst Metal1 share fell from 145%
to 75%, and VSS's worst rose from 99% to 119%. The new misses are all Metal1 rail
ends on VSS at the core's east edge, between the east ring conductor
(TopMetal1, x 2197.64 to 2211.64 um) and the last TopMetal1 VSS strap at x
2165 to 2169 um, within 70 um of the east VSS pad's connection (y 1217 to
1231 um). With the 50 um pitch that end segment is 28 um long where it was
51 um, so it is the lower-resistance path from the pad's ring into the grid
and carries part of the pad's feed, not only its own cells' current. The
cause is not yet removed: feeding the grid from the ring through the
TopMetal2 straps only, with the rails left unjoined to the ring or joined
through a strap at the core's edge, would take that current off the rails.
This is the first attempt at the EM class; it stays in ``signoff/pending``.

Trunk width
~~~~~~~~~~~

One stub stays at minimum, where the ECO's clearing step had already routed
``net16019`` again once (above); r21 records a third attempt, tried on r19's
ECO database, that also left one stub.

Not done
--------

The views were not built from r22, and no release run was made. No single
``make signoff`` ran at one commit from an empty build folder to this
verdict: r19 was fast-forwarded once before its ECO, and r22 reused r19's
stages through the ECO by their content stamps.
