Release build with the rails off the ring
=========================================

r23 is the build of release 1.0: ``make signoff`` in a clean clone of commit
47c45be with an empty build folder, started 04:38 UTC, then ``make views``,
``make views-check`` and the release run of the sign-off command in the same
clone. RTL checksum ``688db5b6e6b2`` (64,134 cells counted by sign-off), as
in r17 to r22. Every flow stage ran on 8 threads.

Cause and fix
-------------

r22's supply EM miss was on VSS Metal1 rail ends at the core's east edge,
between the east ring conductor and the last TopMetal1 strap, beside the east
VSS pad's connection (119% of the bound in the FFT window, 112% in the
estimator window). Each Metal1 rail ran on to the ring and joined its
TopMetal1 conductor through a via stack, so the 28 um end segment of every
rail near a pad was a parallel path from the ring into the grid and carried
part of the pad's current besides its own cells'.

Commit 47c45be drops ``-extend_to_core_ring`` from the rails in
``flow/pdn.tcl``. The rails end at the core's edge and the ring feeds the
grid through the TopMetal1 and TopMetal2 straps alone. An odb count on the
new ``4_pdn.odb`` found a via stack on every one of the 238 VDD and 239 VSS
rails, so no rail is left without a feed. The pad connections do not move,
because they are placed against TopMetal1 and TopMetal2 shapes only, and the
IR source points of the sign-off configuration stay where they are.

The fix was judged before the build on a copy of r22's final database with
the rail ends cut back to the core's edge by script (423 rails clipped, 678
Metal1 via stacks outside the core dropped), timed by the sign-off command's
power and IR checks in both windows and judged by the supply EM check:

=====================================  ==============  ==============
Item                                   r22             r22, rails cut
=====================================  ==============  ==============
worst Metal1, FFT window, VSS          119%            67%
worst Metal1, estimator window, VSS    112%            69%
worst Metal1, FFT window, VDD          75%             62%
segments over the bound                14              0
IR drop, FFT window, VSS               0.48%           0.49%
=====================================  ==============  ==============

That trial is not a layout: its database was not routed or checked again,
and the worst segment it showed (a Metal5 fill shape of VSS at the west ring,
72%) is read again below on r23's own layout.

The build
---------

==============================  ===============================================
Stage                           r23
==============================  ===============================================
synthesis to power grid         2.5 minutes
placement                       8 minutes; WNS and hold after the clock tree
                                as in r22 (-0.015 and +0.041 ns, placement
                                parasitics)
global route                    13 minutes; 0 overflow, +0.284 ns after repair
                                (flow view)
detailed route                  49 minutes, 0 violations; trunk access: 18
                                tapered segments, 17 widened, 1 left narrow
ECO on the sign-off extraction  setup +0.207 ns, hold -0.252 to +0.032 ns; 211
                                cells new or resized, 429 nets routed again;
                                ``net16019`` cleared and routed again; 57
                                minutes
final stage                     1 VSS gap under the TopMetal1 spacing filled
                                at (664.00, 374.12) um, as in r22
==============================  ===============================================

The clock tree and placement repeat r22's exactly in their reported figures,
because the rails outside the core were never placement or routing
obstacles. Global route and what follows differ slightly from r19's.

Global-route estimate against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/rc_correlation.py`` on r23's ``9_route.odb`` and the extraction
that the ECO read, func mode, slow corner: over the 20 worst endpoints the
global-route estimate is off by 0.241 ns at most and 0.168 ns on average, and
it is optimistic on every one of them. Seventeen of the 20 are estimator
pass endpoints (``u_pass.y_re_d``, ``chan_est_wdata``), off by 0.12 to 0.24
ns. The per-layer capacitance fit on global-route lengths comes out within 4%
of r13's on every layer. The bar of about 0.1 ns is not met, and the flow's
RC was not changed again.

The sign-off
------------

The whole sign-off of ``make signoff`` (58 minutes on 8 jobs) printed::

    SIGNOFF FAIL prx_chip (not signed off): 27 passed; failed: clocks, record; open: routing; not applicable: frozen, rebuilt, levels, faults

- clocks: ``slew/func/typ_1p20V_25C: 162.97 ps (at most 150),
  u_core.u_fft.ibuf1_addr[8]$_DFF_P_/CLK; 1 of 7649 pins over``, and the
  same in shift and capture. See below.
- record: ``setup_slack_ns: 0.20669, recorded as 0.029032 (within 0.167)``.
  The record held r17's figure. ``signoff run --only slack
  --record`` on r23's final database wrote setup +0.20669 ns and hold
  +0.03171 ns (commit 07a9919).
- routing: open on the pending ``top_layer`` row only, the 50 pad nets at
  their bond pads; TopMetal1 and TopMetal2 signal wire 0 um.

=====================================  ==========================================
Item                                   r23
=====================================  ==========================================
setup, slow corner, func and capture   +0.207 ns, ``product_add`` to
                                       ``u_pass.y_re_d[13]``
hold, fast corner, every mode          +0.032 ns
shift setup, slow corner               +18.379 ns
clock slew at typical                  162.97 ps on one pin (at most 150);
                                       128.4 ps on every other
slew, capacitance, fanout              0 pins over
power, FFT and estimator windows       108.0 mW and 87.9 mW
IR drop, FFT window                    VDD 0.41%, VSS 0.46% (at most 1.6%)
IR drop, estimator window              VDD 0.40%, VSS 0.47%
DRC with density, LVS, antenna         pass, 0 markers
cells, utilization                     64,134 after synthesis, 76,577
                                       placed, 62.6%
=====================================  ==========================================

The own checks and the scan hold report, from the same ``make signoff``::

    check_em: fft VDD: judged 387243 wire and 36721 via segments in 107.6 s; 0 over the limit
    check_em: fft VSS: judged 371426 wire and 37104 via segments in 110.9 s; 0 over the limit
    check_em: est VDD: judged 387243 wire and 36721 via segments in 86.0 s; 0 over the limit
    check_em: est VSS: judged 371426 wire and 37104 via segments in 97.2 s; 0 over the limit
    check_em: PASS: every supply segment stays under 40% of the LEF limit at 1.25 times the current of the fft and est windows
    check_clock_insertion: insertion from 2.471 ns to 3.363 ns against at most 3.500 ns
    check_trunk_width: FAIL: narrower than 2 times the minimum: core_clk_balance_1_0_2_net23537 on Metal2 at (1323.26, 1337.39) to (1323.46, 1339.9) is 0.2 um wide
    own-checks: 4 passed, 1 failed (trunk width)
    scan hold: worst 0.041 ns at fast_1p32V_m40C on the sign-off extraction
    scan hold: worst 0.502 ns at slow_1p08V_125C on the sign-off extraction

Supply EM passes in both windows. The worst element is a VDD Metal1 rail in
the FFT band at 74% of the bound, and VSS reaches 69%. The VSS rail ends at
the east edge, r22's miss, no longer appear among the worst. Reset states and
scan shift through all 16 chains pass as well.

Clock slew at typical
~~~~~~~~~~~~~~~~~~~~~

The one pin over is a clock pin of ``u_fft.ibuf1_addr[8]``, one of four sinks
of ``clock_leaf_5023447``, about 350 um of wire from the buffer. The
extraction gives its slew as 0.245 ns at the slow corner and 0.163 ns at
typical. The global-route stage upsizes clock buffers whose sinks exceed
0.18 ns at the slow corner on its own estimate. In r22 that stage put this
buffer just over the target and made it ``sg13g2_buf_16`` (131.9 ps at
typical at sign-off), and in r23 just under, so it stayed ``sg13g2_buf_8``.
The stage's target sits too close to the limit for the estimate's error on
clock wires. The miss is listed in ``signoff/pending``, and r24 tries the fix
below on r23's routed database.

The clock insertion rose from r22's 3.217 ns to 3.363 ns at the latest sink
(the butterfly's ``top_delay`` registers), with the tree otherwise alike; it
stays within 3.5 ns. The reason was not traced.

Trunk width
~~~~~~~~~~~

The same stub as in r22 stays at minimum width (1 of 174 segments), beside
``net16019``, which the ECO's clearing step had routed again. Three attempts
are recorded (r16, r19 and r21), and the row stays in ``signoff/pending``.
