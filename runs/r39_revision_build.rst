Release 1.4 revision build
==========================

r39 is ``make revision`` on 8 threads in a clean clone of commit 0d39e92 with
an empty build folder, 02:39 to 04:01 UTC on 23 December: the fixed RTL's
synthesis for the equivalence check, the release 1.3 base from synthesis to
its final database, and the metal-only revision of release 1.4 on it. It is
the build of release 1.4; *Release 1.4* gives the verdicts and the views.

The base
--------

The base was synthesized from ``rtl/`` less ``eco/release_1_4.patch``
(``base-rtl: 38 files of release 1.3``, RTL checksum ``688db5b6e6b2``) and
built by the stage scripts of release 1.3. ``make base-check`` in ``make
signoff`` printed ``OK`` for its database, DEF and both netlists against
release 1.3's checksums. Its GDS, drawn on 8 threads as r37's, had another
checksum than r37's, and the mask comparison of the two printed ``PASS: no
base layer differs; metal masks to cut again: none``. The base check now
leaves the GDS to that comparison (commit 7373b49 and the Makefile's note).

The revision
------------

The patch stage chose the spares, taps and joins of r38's trial 8 and 9, as
the base is the same::

    Patch: 16 spares used, 47 nets changed
    Timing: 1_patch slow_1p08V_125C worst max slack 0.743 ns over 9 endpoints
    Timing: 1_patch fast_1p32V_m40C worst min slack 0.178 ns over 9 endpoints

The route stage printed::

    Route: 50265 nets with 118152 wire patches
    Route: 74379 nets held as special wires, 0 nets without wire held, 60 s
    Route: the router leaves 0 violations
    Route: antenna check finds 0 nets
    Route: the checker finds 0 markers between a changed net and another net
    Route: all 10 trunk nets keep the wires of the trunk stage
    Route: 47 nets routed, 387 s

and the final stage ``Final: 1140 spare cells and 320 nets marked
dont_touch`` and ``Final: antenna check finds 0 nets``.

Sign-off
--------

The record run of the sign-off figures gave setup +0.14014 ns, hold
+0.014058 ns, 107.72 mW and 10,978 excepted endpoints, 20 more than r35's
10,958. The five new flops' reset pins under the existing reset exceptions
would account for them; that was not traced. Its figures were committed before
``make signoff``.

The first ``make signoff`` (at f17a1f2) printed ``SIGNOFF OPEN prx_chip (not
signed off): 30 passed; open: routing; not applicable: rebuilt, levels,
faults`` and failed one own check::

    check_em: FAIL, cannot run: build/signoff/full/report.json names 2 databases, not one

The revision's sign-off reads the frozen table's start database as well as
its own. The EM script gained ``--db``, which names the judged database, and
its self-test a case that refuses a database the run did not read. Run by
hand on the same sign-off runs it printed ``PASS: every supply segment stays
under 40% of the LEF limit at 1.25 times the current of the fft and est
windows``. ``make signoff`` was run again at cfffdc3 (*Release 1.4*).

Against r35
-----------

===========================================  ===============  ===============
Figure                                       r35              r39
===========================================  ===============  ===============
setup, slow corner                           +0.140 ns        +0.140 ns
hold, fast corner                            +0.014 ns        +0.014 ns
scan hold, fast / slow                       +0.029 / +0.252  +0.029 / +0.252
core_clk insertion                           2.418-2.915 ns   2.418-2.915 ns
clock slew at typical                        114.8 ps         114.8 ps
power, FFT window                            107.7 mW         107.7 mW
power, estimator window                      87.8 mW          87.8 mW
excepted endpoints                           10,958           10,978
===========================================  ===============  ===============

Not checked in r39
------------------

The revision's new paths were timed on their own only before routing; after
routing they are part of the sign-off's whole timing, which reports the
worst path per group and not these paths by name.
