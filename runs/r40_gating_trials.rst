Clock gating trials before routing
==================================

Release 2.0 lowers peak power by clock gating (Specification, Clock gating).
Before any layout was routed, three trials on 23 December judged the clock
tree and the gating at the tree and at global route, on 6 and 8 threads. The
sign-off power check reads extracted wires only, and on an unrouted database
it stops with ``extraction found no routed net``. It still writes the
workload's activity for the netlist that it read, in the window asked for, so
each trial took that activity and estimated power with
``flow/power_estimate.tcl`` (typical corner, wires from placement).

Trials
------

Trial a built release 1.4's RTL through the tree with the new tree stage:
clock gates at the centroid of their registers, gated branches balanced to
the registers that launch into them and capture from them, and no dummy
loads. The estimate read 99.8 mW in the FFT window against r39's sign-off
107.7 mW. Sequential, combinational, SRAM and pad power agreed with r39 to
0.3 mW, and clock power read 26.6 mW against 34.3 mW, the dummy loads (2.5
mW) and placement wires standing for the rest.

The estimate's cell table showed 1,527 ``sg13g2_buf_16`` in the tree, 26.0
mW of the 26.6. The tree builder takes the largest buffer of its list for
the leaves unless it is given one (``Sink buffer is sg13g2_buf_16`` in the
tree log). Trial b gave it ``sg13g2_buf_4`` for the leaves.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Trial
     - Setup after tree (ns)
     - Hold after tree (ns)
     - ``core_clk`` arrival at slow (ns)
     - Clock power estimate (mW)
     - FFT window estimate (mW)
   * - a: release 1.4 RTL, new tree stage
     - +0.272
     - +0.057
     - 2.823 to 3.232
     - 26.6
     - 99.8
   * - b: as a, leaves of ``sg13g2_buf_4``
     - +0.027
     - -0.007
     - 3.271 to 3.558
     - 13.5
     - 86.7
   * - r40: release 2.0 RTL, as b
     - -0.020
     - -0.026
     - 2.750 to 3.578
     - 14.7
     - 73.8

In trial b the slew pass after repair upsized 5 leaves over 0.18 ns, and the
tree held 1,285 ``sg13g2_buf_4`` (7.3 mW) and 380 ``sg13g2_buf_16`` (6.1
mW, the upper levels and the trunk). The leaves are slower, so the arrivals
rose by about 0.3 ns, which the insertion limit of 3.5 ns from the pad
allows once extracted (r39 read 3.305 ns at the tree and 2.915 ns at
sign-off).

Release 2.0's RTL (r40)
-----------------------

r40 is the release build, from a clean clone of commit f16cca5 with an empty
build folder on 8 threads; its record is *Release 2.0 build*. At the tree it
held 47 clock gates with 5,359 registers behind them. The balancing took 8
rounds, and the skew across every gate's boundary (the mean arrival of its
registers against that of their neighbours) lay between -0.126 ns
(``u_framer.u_symbol_gate``) and +0.046 ns (``u_estimator.u_chan_write_gate``)
at the slow corner.

Global routing ended with no overflow. Setup read -2.024 ns on 19 endpoints
before the stage's repair and +0.198 ns after it, and hold -0.294 ns, which
the route and ECO stages repair, as in r39 (-0.210 ns at the same point).
Which paths made the -2.024 ns was not traced.

The power estimate at global route read 73.8 mW in the FFT window and 62.1
mW in the estimator window. Taken against trial a's offset to sign-off (7.9
mW, clock wires and dummy loads), that pointed at about 80 mW, under the
86.1 mW limit, so detailed routing went ahead.

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Group (estimate, mW)
     - Trial a, FFT window
     - r40, FFT window
     - r40, estimator window
   * - Sequential
     - 33.5
     - 22.0
     - 20.5
   * - Combinational
     - 11.7
     - 8.9
     - 6.4
   * - Clock
     - 26.6
     - 14.7
     - 14.6
   * - SRAMs
     - 16.8
     - 16.8
     - 20.1
   * - Pads
     - 11.2
     - 11.3
     - 0.6
   * - Total
     - 99.8
     - 73.8
     - 62.1

Not checked in the trials: timing at the fast corner beyond the tree
stage's hold figure, and the estimate's error against sign-off for a gated
tree, which only the routed run gives.
