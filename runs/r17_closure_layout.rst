Closure layout
==============

This run builds the chip again from synthesis with every fix that r12's
sign-off called for, and runs the whole sign-off on the result. Every flow
stage ran on 8 threads in one build folder. The stages ran as the scripts of
commit ``65c6737`` stand, each started once its script had its final
content, and the sign-off ran from commit ``301877b``. Later commits change
only the func and capture branches of the constraints, which the floorplan
and scan stages read without timing and no other stage reads, and the
documents.

Changes
-------

RTL (checksum ``688db5b6e6b2``, 64,163 cells after synthesis):

- ``u_fft.ibuf_write_data`` registers only the 12 sample bits, and the SRAM
  write data gets the four constant zeros after the register. This removes
  r12's 8 cycle-0 differences of the rtl check.
- Each butterfly multiplier has its own copy of the difference register
  (``diff_re_rr``, ``diff_re_ri``, ``diff_im_ii``, ``diff_im_ir``), marked
  keep, and synthesis keeps registers whose wire carries keep. r12's worst
  path started at the shared ``diff_re[8]``, which drove 267 fF across
  ``u_mult_rr`` and ``u_mult_ri``. After global placement the worst net
  driven by a butterfly register fell from 1,126 um to 651 um of half
  perimeter, and the mean from 91 um to 77 um.

Constraints: the scan inputs and outputs are timed on ``core_clk`` in
``shift`` with hold checked, and the flow's file adds the 0 ns minimum so that
hold repair delays each chain's first flop (design review R3-1).

Flow:

- The layer and wire RC are refitted to the sign-off extraction (r13), and
  the standard cells are read from the flow platform's copy of the kit's
  views, which sign-off times with.
- Global placement is timing driven. Repair keeps 20% of the slew and load
  limits and 0.2 ns of setup in hand, and 0.15 ns at global route.
- Every register that the tree builder hung on a branch net gets a leaf
  buffer of its own (149), and clock buffers are upsized until no clock pin
  sees more than 0.18 ns at the slow corner, after the tree and at global
  route.
- The route and ECO stages widen the trunk's tapered pin access
  (``flow/trunk_access.tcl``, r16).
- The ECO leaves every clock net and cell alone, upsizes the drivers of slew
  and load misses, repairs setup by sizing and hold with buffers, and routes
  the ruled trunk nets afresh with the touched nets.
- The GDS stage fills the low metal windows after the kit's fill
  (``flow/fill_metal.py``, r14).

Placement to global route
-------------------------

Timing-driven placement at first stopped on the flow platform's 512x64 SRAM
view, whose ``A_DOUT`` maximum capacitance reads 6.4e-14 pF (RSZ-0169). The
sign-off command reads a copy equal to the kit's view, so the flow reads the
kit's SRAM views and only the cells from the platform. At global route,
``repair_design`` stopped with EST-0104 once clock buffers had been swapped
under global-route parasitics, so the clock sizing now comes after the
repairs.

=============================  ========  ========  ========  ========
Flow SDC, slow, typical and    placed    CTS       GRT       GRT
fast corners together                              routed    repaired
=============================  ========  ========  ========  ========
setup WNS (ns)                 +0.250    +0.215    +0.042    +0.162
setup TNS (ns)                 0.000     0.000     0.000     0.000
hold WNS (ns)                  n/a       +0.057    -0.137    -0.147
overflow                       n/a       n/a       0         0
utilization with SRAMs         59%       62%       n/a       62%
=============================  ========  ========  ========  ========

After the tree, core_clk reaches its 6,736 registers between 2.999 and
3.315 ns at the slow corner and its nine SRAMs between 3.058 and 3.113 ns,
with placement parasitics. Hold repair after the tree added 286 buffers.
Global route used 4.14 m of wire with no overflow, and repair at global
route inserted 97 buffers.

Detailed route
--------------

``flow/route.tcl`` routed to no violation in 10 iterations and needed three
antenna rounds (8 nets, then 1, then none), 66 minutes in all. The trunk
access step found 23 tapered segments and widened 19. Four stay at minimum,
the inputs of ``core_clk_trunk3`` and ``core_clk_trunk5``, where a signal
wire runs 0.18 um away. All ten ruled nets were in one piece.

Estimate against extraction
---------------------------

``scripts/rc_correlation.py`` timed ``9_route.odb`` on the flow's estimates
and on the sign-off command's extraction of it (func, slow corner):

::

    endpoint                                     extracted  global   diff   placed   diff
    u_core.u_estimator.u_pass.y_re_d[7]/D          -0.067    0.178  +0.245   0.283  +0.350
    u_core.u_estimator.u_pass.y_re_d[12]/D         -0.057    0.163  +0.220   0.300  +0.357
    u_core.u_estimator.u_pass.y_re_d[4]/D          -0.038    0.162  +0.200   0.298  +0.336
    u_core.u_estimator.u_pass.y_re_d[10]/D         -0.023    0.231  +0.254   0.350  +0.373
    u_core.u_estimator.u_pass.y_re_d[2]/D          -0.018    0.194  +0.212   0.324  +0.342
    u_core.u_estimator.u_pass.y_re_d[11]/D         -0.015    0.272  +0.287   0.365  +0.380
    u_core.u_estimator.u_pass.y_re_d[6]/D          -0.008    0.186  +0.194   0.289  +0.297
    u_core.u_estimator.u_pass.y_re_d[8]/D           0.030    0.241  +0.211   0.375  +0.345
    u_core.u_estimator.u_pass.y_re_d[9]/D           0.061    0.298  +0.237   0.407  +0.346
    u_core.u_estimator.chan_est_wdata[43]/D         0.088    0.360  +0.272   0.309  +0.221
    u_core.u_estimator.chan_est_wdata[38]/D         0.090    0.299  +0.209   0.254  +0.164
    u_core.u_estimator.chan_est_wdata[40]/D         0.115    0.298  +0.183   0.321  +0.206
    u_core.u_estimator.chan_est_wdata[41]/D         0.133    0.379  +0.246   0.329  +0.196
    u_core.u_estimator.u_pass.y_re_d[3]/D           0.138    0.364  +0.226   0.483  +0.345
    u_core.u_estimator.u_pass.y_re_d[13]/D          0.143    0.368  +0.225   0.412  +0.269
    u_core.u_estimator.u_pass.y_re_d[5]/D           0.228    0.502  +0.274   0.600  +0.372
    u_core.u_estimator.chan_est_wdata[45]/D         0.281    0.499  +0.218   0.396  +0.115
    u_core.u_estimator.u_pass.y_re_d[1]/D           0.286    0.483  +0.197   0.594  +0.308
    u_core.u_fft.u_butterfly.u_mult_ri.partial_high[24]/D
                                                    0.297    0.196  -0.101   1.209  +0.912
    u_core.u_estimator.u_pass.y_re_d[0]/D           0.299    0.528  +0.229   0.626  +0.327
    global estimate against extraction: max |diff| 0.287 ns, mean |diff| 0.222 ns
    placement estimate against extraction: max |diff| 0.912 ns, mean |diff| 0.328 ns

The global-route estimate is now within 0.29 ns of the extraction on the 20
worst endpoints, against 2.55 ns on r12's database with the old RC, but it
misses the 0.1 ns aimed at. It is optimistic by about 0.22 ns on every one of
the estimator pass's endpoints, which now lead, and the butterfly's
multipliers are no longer among the worst paths. On the nets of the 200 worst
paths the estimate reads 1.04 times the extracted capacitance at the median,
so the remaining error is in the wire delay of a few long nets rather than in
the layer capacitance.

The first run of this table took its constraints from the working copy and
showed 14 chain first flops at -14 to -22 ns in ``func``. Outside shift the
flops' SCD setup checks stay active whatever ``scan_en`` holds, so the scan
inputs, now with their hold delay, were timed as crossings from the pads'
clocks against the 8.333 ns bound. The 50 ns shift bound that r12 set on these
paths in every mode was restored for ``func`` and ``capture``; the flow's
own file kept it throughout, so the layout did not change.

ECO on the routed database
--------------------------

::

    ECO before: setup WNS -0.067 ns, hold WNS -0.213 ns
    ECO before: 65 slew and 31 capacitance violations
    ECO repaired: setup WNS 0.030 ns, hold WNS 0.030 ns
    ECO repaired: 25 slew and 25 capacitance violations
    ECO: 79 new or resized cells
    ECO: 79 cells moved or new, 173 nets to route again

The extraction of the routed database had every net whole. The ECO upsized
41 drivers for slew and load (71 pins over, among them the SRAM data inputs
that a buf_1 reached across the macro's pin edge), resized one cell for setup
and added 62 hold buffers. It routed the
touched nets and the ten ruled nets again, with two antenna rounds (3 nets,
then none), 38 minutes in all. The 25 slew and capacitance figures left are
the output pads' own limits against the board load, which sign-off judges by
their tables. After the route the trunk access step found 24 tapered
segments, widened 20 and left the same 4, and every ruled net was in one
piece. The same ECO on r12's routed database with the clock nets untouched
but the ruled nets kept had left ``core_clk_trunk0_net`` and
``core_clk_trunk2_net`` in two pieces each, as r12 had, which is why they are
now routed whole.

GDS
---

The GDS stage took 16 minutes. The new metal fill filled the windows under
32%:

::

    Metal fill: Metal2          13.80%       31.50%         44.86%      41.16%, chip within 35 to 60%
    Metal fill: Metal3          14.00%       34.21%         54.39%      48.40%, chip within 35 to 60%
    Metal fill: Metal4          15.02%       32.73%         55.43%      48.15%, chip within 35 to 60%
    Metal fill: Metal5          22.68%       35.47%         54.51%      48.87%, chip within 35 to 60%

(worst window before, worst window after, best window, whole chip)

Sign-off
--------

``signoff run signoff/prx_chip.toml --out build/signoff/full -j 12
--record`` ran on the final database and GDS of this run, from the commit
that bounded the scan inputs in ``func`` and ``capture`` again, and
``--only power,ir -D window=est`` on the estimator window beside it.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  bench        17 of 17 items passed, 39 s
    PASS  structure    6 of 6 items passed, 97 s
    PASS  antenna      1 of 1 items passed, 181 s
    PASS  placement    3 of 3 items passed, 197 s
    PASS  parasitics   3 of 3 items passed, 232 s
    PASS  electrical   28 of 28 items passed, 236 s
    PASS  slack        63 of 63 items passed, 247 s
    PASS  corners      15 of 15 items passed, 250 s
    PASS  coverage     3 of 3 items passed, 263 s
    PASS  equiv        6 of 6 items passed, 277 s
    PASS  crossings    11 of 11 items passed, 284 s
    PASS  grid         11 of 11 items passed, 295 s
    PASS  clocks       27 of 27 items passed, 386 s
    FAIL  exceptions   2 of 3 items passed, 387 s
            fail paths: 1 of 18 exceptions match no path in any mode: set_max_delay at constraints/prx_chip_common.sdc:114
    PASS  constrained  26 of 26 items passed, 387 s
    PASS  sdc          31 of 31 items passed, 389 s
    PASS  macros       15 of 15 items passed, 578 s
    PASS  gatesim      24 of 24 items passed, 592 s
    PASS  mutants      2 of 2 items passed, 702 s
    OPEN  routing      5 of 6 items passed, 955 s
    PASS  power        5 of 5 items passed, 1284 s
    PASS  ir           2 of 2 items passed, 1524 s
    PASS  rtl          7 of 7 items passed, 1695 s
    PASS  lvs          26 of 26 items passed, 2540 s
    PASS  drc          3 of 3 items passed, 3179 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL prx_chip (not signed off): 27 passed; failed: exceptions;
      open: routing; not applicable: frozen, rebuilt, levels, faults, record

The one failure is a constraint that matched nothing: the bound from
``core_clk`` to the scan outputs, which the scan-out multiplexers block in
``func`` and ``capture`` and which ``shift`` now times on ``core_clk``. It
now stands in the flow's own file only, which the layout was built with, so
the layout does not change. ``signoff run --only
exceptions,constrained,sdc,slack`` on the same final database with the
corrected constraints then passed all four (exceptions 3 of 3, slack 63 of
63). The whole run was not repeated on that commit, so the verdict of this
layout under the final constraints rests on that partial run. The routing
row is the 'tool:' row of the bond pads' TopMetal2 connections, with
``wire_length_TopMetal1_um`` and ``wire_length_TopMetal2_um`` at 0 um.

=============================  ==========  ==========
Sign-off                       r12         r17
=============================  ==========  ==========
setup WNS, slow (ns)           -1.351      +0.029
hold WNS, fast (ns)            +0.038      +0.030
shift setup WNS, slow (ns)     n/a         +18.399
slew pins over                 13          0
capacitance pins over          3           0
clock pins over 150 ps (typ)   3           0
open nets                      2           0
DRC rules failed               4           0
LVS items failed               1           0
rtl differences                8           0
power, FFT window (mW)         106.1       107.9
power, estimator window (mW)   86.4        87.8
IR drop, FFT window            met         0.60%
IR drop, estimator window      met         0.48%
=============================  ==========  ==========

The worst setup path now runs from ``u_estimator.product_add`` into
``u_pass.y_re_d[7]`` in the estimator pass (+0.029 ns), and the worst hold
from ``u_pass.y_re_d[8]`` into ``chan_est.rdata[34]`` at the fast corner
(+0.030 ns).

The project's own checks on this layout:

=====================  ======  ==========================================
Check                  Result  Figure
=====================  ======  ==========================================
reset states           pass    no control output X or Z on the final netlist
scan shift             pass    16 chains shift in exactly their length
clock insertion        pass    2.488 to 3.108 ns at slow, at most 3.5
scan hold              pass    +0.054 ns at fast (chain 7), +0.490 ns at slow
supply EM              fail    Metal1 rail at 145% of the allowed 40%
trunk width            fail    4 of 183 segments at 0.2 um (Metal2 stubs)
=====================  ======  ==========================================

Supply EM fails in the FFT window on the Metal1 rails of the first rows
above ``fft_b0`` (y 994.14 um, x 799 to 912 um), where 0.2 mA flows in a
0.44 um rail, 0.581 mA/um at 1.25 times against 0.4 mA/um. The estimator
window's worst rail is at 92%, and every strap, via array and pad connection
stays under 75% in both windows. r12's worst rail was at 98%. Why the current
crowds in those rails was not examined in this run. They lie in the rows just
above the SRAM row, so the strap and via pattern along that edge is where to
look first.

Trunk width fails at the inputs of ``core_clk_trunk3`` and
``core_clk_trunk5``, where the router's Metal2 access stays at minimum
because a signal wire runs 0.18 um from where the wide stub would be.

Not done in this run: the EM and trunk-width misses have no repair yet, the
estimate still misses the extraction by up to 0.29 ns, and the views were not
built from this layout.
