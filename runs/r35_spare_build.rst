Release build with spare cells
==============================

r35 is ``make gds`` on 8 threads in a clean clone of commit 266ca3f with an
empty build folder, 19:38 to 20:46 UTC, then a record run of the sign-off
command (``--only size,placement,routing,power,slack,constrained,
exceptions --record``, 20:46 to 20:52), committed as 477dbe6. Against r33
(*Release build with the ECO's setup margin*) it adds one stage between
global and detailed placement, ``flow/spare.tcl``, which places 76 clusters of
spare cells (Specification, Spare cells). The RTL, the constraints and every
other stage are r33's. For the first 47 minutes the trial build r34 (below)
ran beside it on 8 more threads.

The spare stage printed::

    Spare: cluster of 17 cells, 32 inputs on 4 ties, 24.00 x 11.34 um
    Spare: 46 grid clusters, 10 grid points under SRAMs or blockages
    Spare: host_builder cluster at 1113.6 1840.9 um, beside 39 registers
    Spare: host_truncation cluster at 1033.4 1897.6 um, beside 149 registers
    Spare: estimator_control cluster at 1140.0 1780.4 um, beside 20 registers
    Spare: framer cluster at 1312.8 1383.5 um, beside 203 registers
    Spare: 60022 row places sampled every 10.0 um
    Spare: 26 clusters added for reach
    Spare: spare_area_um2 19856.8
    Spare: share_of_cells_pct 1.96
    Spare: largest_distance_um 143.1

Detailed placement's tie repair inserted 5,586 high and 884 low ties, the
counts of r33, so it left the clusters' 304 ties alone. Global routing ended
with no overflow, detailed routing with 0 violations, and every trunk wire
kept the trunk stage's shape. The ECO read +0.024 ns of setup and -0.152 ns
of hold on the extraction (r33: +0.047 and -0.194), upsized 24 drivers, and
sized setup to +0.140 ns; 42 cells were new or resized and 89 nets were
routed again.

The trial build r34
-------------------

r34 built commit 87c580e, whose spare stage kept every globally placed cell
within 140 um of a cluster. On its clock tree database the spare check read
a largest distance of 198.4 um, for a cell at (394.3, 992.2) um just above
``ibuf1``, where global placement had left no cell. Detailed placement, the
tree and the repairs add cells, so the stage now samples every place on the
rows every 10 um instead of the placed cells, and the grid pitch was widened
from 230 by 200 um to 250 by 215 um to keep 76 clusters. r34 was stopped in
detailed routing, since r35 replaced it.

Verdicts
--------

The first ``make signoff``, at 477dbe6 from 20:55 to about 21:38, ran no flow stage
and printed::

    SIGNOFF OPEN prx_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    own-checks: 5 passed, 1 failed (clock insertion)

The clock insertion check failed on the spare flops::

    check_clock_insertion: FAIL: 152 of 7810 register clock pins are on no clock, the first spare_c27_flop1/CLK

Their clock pins are tied low on purpose, so the check now sets apart a
register named as a spare whose clock pin is on a tie cell's net, and still
fails any other register that no clock reaches; its self-test shows both
(commit 8658855). ``make signoff`` ran again on the same build folder at
8658855, from 21:42 to 22:28, ran no flow stage and printed::

    SIGNOFF OPEN prx_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PARTIAL prx_chip (not signed off): 2 passed; not run: lock, design, bench, ...
    own-checks: 6 passed, 0 failed
    scan hold: worst 0.029 ns at fast_1p32V_m40C on the sign-off extraction
    scan hold: worst 0.252 ns at slow_1p08V_125C on the sign-off extraction

The second line is the power and IR run over the estimator window. The
clock insertion check printed ``152 spare flops with their clock pins tied
are not clock sinks`` and passed at 2.915 ns.

The release run at 477dbe6 (``--release --out build/signoff/release -j 4``,
21:02 to 21:35) printed::

    SIGNOFF FAIL prx_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The release bars allow no open item, so the top-layer 'tool:' row fails there.

Spare cells
-----------

The spare check on the final database::

    check_spares: 76 clusters, 1292 spares planned, 1292 found
    check_spares: spare area 19856.8 um2, 1.70% of the 1166148 um2 of other standard cells, 0.613% of the core
    check_spares: largest distance from a standard cell to a cluster centre: 143.6 um (plan: 150 um)
    check_spares: PASS: every planned spare is placed, of its cell, tied within its cluster, unconnected at its outputs, and within reach

``make spare-access`` joined the 988 spare outputs to inputs of their
clusters on a scratch copy of the final database and routed them with the
fill cells in place, 20:48 to 20:59 on 6 threads::

    Trial: 988 spare outputs joined, 304 tie nets to route again
    Trial: 988 of 988 spare outputs reached, router violations 0

The spares leak 0.23 uW at the typical corner of the power run (the sum over
the 1,292 instances of ``power/instances.tsv``), 1.3% of the chip's 17.8 uW
of leakage.

Against r33
-----------

===========================================  ===============  ===============
Figure                                       r33              r35
===========================================  ===============  ===============
setup, slow corner, func and capture         +0.192 ns        +0.140 ns
hold, fast corner, every mode                +0.032 ns        +0.014 ns
scan hold, first flop, fast / slow           +0.056 / +0.319  +0.029 / +0.252
core_clk insertion, slow corner              2.436-2.918 ns   2.418-2.915 ns
clock slew at typical                        120.3 ps         114.8 ps
utilization after the tree and repair        62.5%            63.1%
power, FFT / estimator window                107.6 / 87.7 mW  107.7 / 87.8 mW
supply EM, worst of both windows             71.7%            66.3%
IR drop, FFT window, VDD / VSS               0.40% / 0.46%    0.41% / 0.46%
IR drop, estimator window, VDD / VSS         0.40% / 0.47%    0.39% / 0.46%
DRC with the density rules, LVS              pass             pass
trunk width                                  33 of 33         34 of 34
cells after synthesis                        64,134           64,134
===========================================  ===============  ===============

The utilization is the design area of the global-route stage over the core.
It grows by 0.6 points, the spares' 0.61% of the core.

Setup lost 0.052 ns. The worst path is r33's, from ``product_add`` into
``u_pass.y_re_d[12]``, with the same start, end and final adder cells in the
same places, and 0.042 ns later at the adder's last stage. The difference is
in the buffering of ``product_add``'s fanout: r35 drives the branch through a
``sg13g2_buf_1`` where r33 had a ``sg13g2_buf_8`` ahead of it, as the repairs
chose on a placement that the FIRM clusters had shifted. The ECO's sizing for
a 0.15 ns margin reached +0.140 ns on the extraction before it, and the final
extraction repeated that figure.

Hold at the fast corner lost 0.018 ns, at a new endpoint:
``u_estimator.slot_snr_wdata[57]`` into ``slot_snr``'s ``A_DIN[27]``. The
SRAM's clock runs through nine balance buffers, which delay it to the
latest register branch at the slow corner, so at the fast corner it arrives
0.20 ns after the register's clock, against a hold time of 0.33 ns. The path
has one delay cell from the hold repair, which the ECO sized to its 0.03 ns
margin on the extraction before it; the final extraction reads 0.016 ns less.

Scan-in hold at the fast corner lost 0.027 ns on chain 15, from
``host_din[0]`` into ``u_host_rx.u_in_fifo.storage[9][4]``. The data path is
r33's (the pad and two delay cells, 0.70 ns), but the ``host_clk`` tree
reaches the flop 0.03 ns later: the pad's net is longer (0.20 against
0.18 pF) and the tree builder grouped the branch under other buffers, with
more load at its fourth level. The tree follows the placement, which the
clusters changed.

Clock slew at typical improved by 5.5 ps and supply EM by 5.4 points, also
from the changed placement; neither was traced further.

Review of the plan
------------------

A review of the spare plan on r35's database found five cases (Design
review, R4-1 to R4-5). The spare check now holds every spare to its planned
place, orientation, FIRM status and dont_touch mark and counts each tie's
loads; on r35's final database it passed. The Integration guide's ECO steps
now clear and restore the dont_touch marks and join clock and reset leaves
with room under the fanout limit. The trunk keep-out and the grid's reach at
the core edges are stated as built.

A stray rebuild
---------------

Between 21:54 and 22:10 a picture target, started from another checkout with
r35's build folder named by an absolute path, rebuilt stages 2 to 8_1 in that
folder, because the stage checksums include each input's path. It was
stopped before detailed routing. The routed and final databases, the GDS and
the sign-off runs' inputs were not touched, and the rebuilt stages printed
r35's figures again (76 clusters at the planned places, the same chains, 30
clock nets routed again, the same tie counts).

Not run
-------

The thread count was not varied, and r35 was not built twice. Manhattan
distance to the clusters was not measured.
