Design review
=============

The architecture plan was reviewed by reading, in one round, by three
independent reviews that each hunted one kind of fault across the whole
design: ordinary operation, limits and mode changes, and budgets. Each review
reported only faults it could show with a concrete case, and the plan was
corrected for every one (DR1 to DR11). A second review of the plan by reading
added six cases (R2-1 to R2-6). The status column gives the result of the
named test or run on the frozen RTL, from the latest run that judged the row;
each run is named with its commit.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR1
     - Throughput taken as the mean spacing of all frame starts. Back-to-back
       frames of four training symbols with a 64-sample preamble average
       6,173 cycles, above 6,100, although no symbol is late.
     - medium
     - ``symbol_cycles`` is the mean spacing of consecutive symbol headers
       within one receive frame, without the first symbol of each frame.
     - workload (``bench_symbol_cycles`` at most 6,100), guard264
     - passed: workload 6,096 cycles, guard264 6,183 (sign-off bench check)
   * - DR2
     - The estimator pass was started with pass 1 of the next symbol. The
       last symbol of a frame then waits for the next frame, and the last
       symbol of a run is never sent.
     - medium
     - The estimator pass starts when pass 10 ends and waits for nothing
       else.
     - workload, guard264 (last symbol of each frame and of the run within
       6,600 cycles)
     - passed: workload, guard264
   * - DR3
     - With the estimator tied to pass 1, passes 2 to 10 start about 1,100
       cycles late and the FFT ends near 5,800, so the sample-offset deadline
       at 6,096 keeps about 250 cycles instead of 900.
     - low
     - Pass pipeline of at most 20, FFT of at most 5,320 cycles, per-carrier
       estimate during pass 10 and only a short finishing step after it.
     - offset, unit tests under ``tests/unit/fft``
     - passed: offset; FFT unit test 5,213 cycles
   * - DR4
     - Staged and link words carried 16-bit I and Q with no per-carrier
       erasure flag, and the reader needed ``tone_map`` for the active flag.
       A third link word per carrier needs 1,542 words in 1,270 host cycles.
     - medium
     - Staged word of 15-bit I and Q, erasure and active flags. Gain, slot
       and symbol erasure go in the header. Only the estimator and the
       reader use ``chan_est``.
     - impulse
     - passed: impulse
   * - DR5
     - A link soft reset held the deserializer in reset, so the packet that
       would clear it was lost and only ``rst_n`` could recover. A packet
       cut at release could be decoded from its middle.
     - high
     - Soft resets clear themselves after a fixed count. Registers and the
       decoder are outside every soft reset. A packet starts only on a rising
       edge of ``host_din_valid``. The host's wait is specified.
     - reset_afe, reset_tail (which runs reset_link first), reset_core,
       reset_pin
     - passed: reset_tail, reset_afe, reset_core, reset_pin
   * - DR6
     - With ``host_clk`` stopped, or the link reset at carrier 300, the next
       pass either overwrote unsent carriers, which left under the old
       header, or waited and lost a symbol in the FFT.
     - high
     - The estimator never waits. The reader ends the packet early with a
       truncation flag and counts it. The output FIFO holds 32 words.
     - host_stop, reset_tail
     - passed: host_stop, reset_tail
   * - DR7
     - A tone-map write during an estimator pass changes one symbol's
       carrier set part way, and the host cannot tell which map was used.
     - medium
     - The pass wins ``tone_map`` and held writes wait until it ends. Each
       slot's map has a write count, reported in the symbol header.
     - tone_map
     - passed: tone_map
   * - DR8
     - Resetting the AFE domain alone cleared ``afe_gain``, ``afe_rx_en``
       and the handshake toggle. In half the cases no new transfer followed,
       so the AFE ran at the default gain while headers showed the old one.
     - medium
     - After the AFE domain leaves reset, the core sends the held gain and
       ``afe_rx_en`` again before the sample FIFO reopens. Headers report
       the gain the AFE side acknowledged.
     - reset_afe, gain
     - passed: reset_afe
   * - DR9
     - A multiply fed straight from an SRAM pin register fails by 0.34 ns at
       the slow corner (0.85 ns into a 600 um operand wire, 7.14 ns multiply
       with OCV, 0.39 ns setup, 0.25 ns uncertainty).
     - high
     - Every multiplier has two stages and a local operand register after
       the pin register. The stages count in the pass pipeline.
     - placed timing at the slow corner with scan, clock gates, OCV and
       uncertainty, then sign-off timing
     - passed on r35 (release 1.3 layout, commit 266ca3f): sign-off setup
       +0.140 ns at the slow corner in func and capture, hold +0.014 ns at
       the fast corner; first met at placement and after the clock tree
       (r05, r06)
   * - DR10
     - Peak power taken as the run's average. SRAM traffic where the
       estimator pass overlaps the FFT is about 1.3 times the average, so a
       grid at 1.6% of the average drops about 2.6% at 1.25 times that
       window.
     - medium
     - Peak power is the busiest window of at least 1,100 core cycles,
       marked by FIGURE lines in the workload. Power, IR and EM use it.
     - sign-off power and IR on the window, the EM script at 1.25 times its
       current
     - passed on r35 (commit 266ca3f): estimator window 87.8 mW, IR drop
       VDD 0.39% and VSS 0.46% against 1.6%; supply EM at most 58% of the
       bound in this window
   * - DR11
     - Twenty-four 80 um pads fill the 1,920 um between corners exactly on a
       2,560 um die, with no room for fillers.
     - low
     - At least a 1 um filler between neighbouring pads. The die is 2,585 um,
       fixed by the Pad order table.
     - sign-off DRC of the pad ring in the full run
     - passed on r35 (commit 266ca3f): sign-off DRC with the density rules
       passes on the whole die, pad ring and fillers included
   * - R2-1
     - The peak window around an estimator pass has little FFT activity
       (324 of 1,100 cycles, against 87% over the run) and the reader is
       stopped, so IR and EM judged only there understate the FFT band's
       current about threefold.
     - high
     - A second window of at least 1,100 cycles inside FFT passes 2 to 10
       with the link draining. Both windows are held to the limits.
     - sign-off power and IR on both windows, the EM script on both
     - passed on r35 (commit 266ca3f): FFT window 107.7 mW, IR drop VDD
       0.41% and VSS 0.46% against 1.6%; supply EM at most 66.3% of the
       bound (a VDD Metal1 via landing at 843, 994 um)
   * - R2-2
     - If the gain were sampled when the header is built, the last symbol of
       a frame could report the next frame's gain.
     - medium
     - The gain acknowledged by the AFE is latched when the symbol's first
       useful sample is captured and travels with the symbol
       (``sym_info.gain``).
     - gain
     - passed: gain
   * - R2-3
     - The host had no way to read slot SNR or status.
     - medium
     - Register reads and SNR reads are answered by marked reply packets
       sent between symbol packets (Interface document).
     - registers
     - passed: registers
   * - R2-4
     - Tone-map writes held during an estimator pass (about 230 host cycles)
       were lost without flow control.
     - high
     - Packet starts at least 16 host cycles apart and an input FIFO of 16
       packets. The hold also spans FFT pass 10, about 351 host cycles with
       up to 22 packet starts, which 16 entries do not absorb (see the
       specification, host link input).
     - tone_map
     - passed: tone_map, at 24-cycle spacing and with a deliberate overflow
   * - R2-5
     - The sample-offset estimate reads ``chan_est`` during FFT pass 10 while
       the reader drains the previous symbol from it.
     - high
     - Pass 10 reads ``chan_est`` and skips a cycle whenever the reader needs
       the macro, about 55 cycles more, within the FFT and estimator
       deadlines.
     - offset, workload, unit tests under ``tests/unit/estimator``
     - passed: offset with all carriers active; FFT and estimator unit tests
   * - R2-6
     - After an AFE reset in mid-frame the framer would go on with shifted
       symbol timing.
     - medium
     - The frame in progress is abandoned, its incomplete symbol dropped,
       and the correlator searches for a new preamble.
     - reset_afe
     - passed: reset_afe

A review of the constraints after run r12 added one case (R3-1).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R3-1
     - In shift the tester may change scan-in data 0 ns after the clock
       edge at its pad, but the constraints declared no hold check from the
       16 scan-in pads to ``core_clk``, which reaches each chain's first flop
       later. Timed with that check, the r12 layout misses hold by 1.200 ns
       at the fast corner (chain 1, ``afe_data[1]``).
     - high
     - In ``shift`` the scan inputs and outputs are timed on ``core_clk``
       with the 0 ns to 20 ns window and hold checked. The flow's own
       constraints add the 0 ns minimum, so that hold repair delays each
       chain's first flop.
     - ``scripts/report_scan_hold.tcl`` on the final layout at the fast
       corner with the sign-off extraction, and sign-off hold in ``shift``
     - passed on r17: worst first-flop hold +0.054 ns at the fast corner
       (chain 7) and +0.490 ns at the slow corner; scan-out hold at least
       2.357 ns. Passed again on r22 (+0.043 ns and +0.494 ns) and on r23,
       the release 1.0 layout: +0.041 ns at the fast corner and +0.502 ns at
       the slow corner, and on r27, the release 1.1 layout, the same figures.
       On r33, the release 1.2 layout, +0.056 ns at the fast corner and
       +0.319 ns at the slow corner, and on r35, the release 1.3 layout,
       +0.029 ns and +0.252 ns

The spare cell plan (Specification, Spare cells) was reviewed in one round,
by reading and by working cases on r35's final database and a scratch copy
of it. It added five cases (R4-1 to R4-5).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R4-1
     - The spare check passed a copy of r35's database in which one cluster
       was moved 30 um onto other cells, set PLACED and unmarked, and all 32
       inputs of another were put on one tie, which then drove 32 pins
       against the fanout limit of 8.
     - medium
     - The check holds every spare to its planned place, orientation and
       FIRM status, requires the dont_touch marks of the plan, and counts
       the loads on each tie.
     - spare check self-test (moved, overloaded and unkept designs), spare
       check on r35
     - passed on r35 (commit 266ca3f), with the check of the release commit
   * - R4-2
     - The metal-only ECO steps fail on the final database as written: the
       combinational spares, the ties, the tie nets and every clock net are
       dont_touch, and disconnecting a spare input or its clock pin gives
       ODB-0370 and ODB-0372.
     - medium
     - The Integration guide's ECO steps clear the mark on what the fix
       changes and set it again before the database is written.
     - ``make spare-access``, which does so
     - passed on r35: 988 of 988 outputs routed, 0 violations
   * - R4-3
     - The reset step joined a spare flop to its domain's synchronizer
       output. ``u_core.tx_core_rst_n`` already has seven loads, so both
       flops of one cluster make nine, over the fanout limit, and the net
       lies about 600 um from the host truncation cluster.
     - medium
     - Join the nearest leaf of the domain's reset tree, and of its clock
       tree, that has fewer than eight loads, and count again after each
       join.
     - the revision's sign-off (electrical fanout), the patch stage's count
       after each join
     - passed in r39: at most 7 loads on each joined net, fanout 0 pins
       over
   * - R4-4
     - The trunk keep-out is a band 20 um either side of the gap's centre
       line, and the framer's cluster stands 16.6 um from the drawn trunk
       wire, not 20 um as the plan said.
     - low
     - The Specification states the band as built. No cluster comes nearer
       to the trunk than the 0.42 um rule allows.
     - trunk width check on r35
     - passed on r35: 34 of 34 segments
   * - R4-5
     - The grid's covering radius of 144 um does not hold at the north and
       east core edges, 186.8 um and 238 um from the last grid points.
     - low
     - The Specification says so; clusters added for reach cover those
       edges.
     - spare check on r35 (largest distance)
     - passed on r35: 143.6 um against 150 um

The plan for release 1.4, a metal-only revision of release 1.3 that reports a
packet cut during its last 32 words (Specification, Release 1.4 revision), was
reviewed in one round by reading. It added five cases (E1 to E5).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - E1
     - A ``[frozen]`` table that lists Metal1 to Metal5 and their vias
       freezes the very layers that the revision rewires, and one that leaves
       the top metals out judges too little. The router also moves
       neighbouring nets, clock leaves among them, where hold is +0.014 ns.
     - high
     - ``[frozen]`` lists every routing, via and top-metal layer and keeps
       the clock tree, with ``except`` naming only the revision's nets, the
       base nets that it taps or joins, the tie nets that lost an input and
       the five spare flops. The route stage holds every other net as
       special wires and compares their shapes after the route.
     - ``frozen`` in the revision's sign-off; in r38 a table that excepts
       only ``eco_*`` failed on Metal1 to Metal4, and a TopMetal1 box
       planted in a copy failed the table but passed one without the top
       metals
     - passed in r39: frozen 19 of 19, 0 cells added, removed, resized or
       moved, 47 nets routed again
   * - E2
     - With the fix in ``rtl/`` a clean checkout synthesizes the fixed RTL
       and places it anew, so the base is not release 1.3, and a GDS with
       timestamps cannot show that a rebuilt base equals it.
     - high
     - The base is synthesized from ``rtl/`` less ``eco/release_1_4.patch``,
       checked file by file against release 1.3's checksums. The GDS is
       written without timestamps, and ``make base-check`` holds the rebuilt
       database, DEF, netlists and GDS to release 1.3's checksums.
     - r37 (the rebuild against r35's own files); ``base-check`` in
       ``make signoff``
     - passed in r37: database, DEF and netlists equal byte for byte, GDS
       equal on every layer; in r39 ``base-check`` passed, and its GDS equals
       r37's on every layer but not in bytes, so the check leaves the GDS to
       the mask comparison
   * - E3
     - Synthesis maps the new logic to the whole library (XNOR, NAND3,
       AO22, MUX4, plain flops), which no cluster holds; whole fan-in cones
       repeat logic that the base has; the compare's inputs lie at the FIFO,
       900 um from the tracker's cluster.
     - medium
     - The new logic is written as 16 cells of the spare kinds only,
       tapping the full compare's per-bit differences, with two 4x buffers
       on the long wire. The patch stage writes each spare's furthest
       connection, and the spare map marks the used spares.
     - the patch stage's fit and timing reports; ``equiv`` and
       ``electrical`` in the revision's sign-off
     - passed in r38 and r39: equiv 6 of 6 (7,654 registers), electrical
       28 of 28
   * - E4
     - The Integration guide joined a new register of the host link to the
       link reset's tree (``u_tx_core_reset``). Such a register clears at
       the reset that it must observe, and the cut is still not reported.
     - high
     - The new registers join nets of the ``core_rst_n`` tree, the
       tracker's ``por_n``, found by query from the tracker's registers, and
       the guide is corrected.
     - the host link unit bench's mutant of the new registers on
       ``core_rst_n`` of ``prx_host_tx``; gate simulation of the patched
       netlist (``reset_tail``)
     - passed: the mutant is caught (r36); gatesim 24 of 24 in r38 and in
       r39
   * - E5
     - "The nearest leaf with fewer than eight loads" can be a gated leaf
       (the estimator's clocks tick only during a pass) or one hundreds of
       picoseconds off the launching flops, which no spare can repair for
       hold.
     - medium
     - Each spare flop joins a leaf of the tracker's own branch at the
       tree's register level, with no clock gate up to the root, and the
       patch stage times setup and hold of the new paths before routing.
     - the patch stage's timing at slow and fast; hold at fast in the
       revision's sign-off
     - passed in r38 and r39: clock arrivals within 30 ps of the tracker's
       registers, hold +0.178 ns on the new paths before routing, and
       +0.014 ns at sign-off, r35's worst path

The plan for release 2.0, an all-layer revision of release 1.4 that lowers peak
power by clock gating (Specification, Clock gating), was reviewed in one round
by reading. It added four cases (P1 to P4). The review did not check whether
the power targets are reachable from per-instance figures, clock insertion
with the new gated branches, the ``afe_clk`` side, IR, EM, DRC and LVS beyond
their present margins, or the retirement of the release 1.4 revision stages.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - P1
     - The estimator is not idle in the FFT window. The carrier reader drains
       the previous packet through estimator registers (``staged_grant``,
       ``chan_est`` reads, ``staged_tag``, ``staged_valid``), and pass 10
       hands over ``p10_accept``, ``p10_tag`` and the sample-offset sums while
       ``est_busy`` is 0. Gated on the busy flag, the reader's reads never
       return, every packet is cut and the offset correction is lost. The
       correlator's gain handshake must clock through an AFE soft reset with
       no sample strobe, and the registers unit loads on reads, counters and
       interrupt bits as well as host writes.
     - high
     - Groups are read from each register's own load condition in the
       release 1.4 RTL. Registers that serve another unit, handshakes, read
       replies, counters and interrupt bits get their own enable or stay
       ungated.
     - the register-by-register comparison with release 1.4 on every chip
       and unit case, ``reset_afe`` among them
     - passed: lockstep 30 of 30 runs, 0 differences (r40's RTL, 76e277b)
   * - P2
     - The correlator's and interpolator's two-stage multipliers run on the
       ungated clock between sample edges. Gated on the sample strobe,
       ``power_change`` and ``energy`` lag two samples and the frame decision
       moves. Gating each stage on its own delayed strobe puts each 6.8 ns
       multiply between separately built clock subtrees. r39's worst path
       (+0.140 ns) already runs from the ungated ``product_add`` into
       ``u_pass.y_re_d`` behind the odd gate with 0.41 ns of skew, although
       the tree balances branch means to 0.08 ns.
     - high
     - A multiplier's operand register and both stages share one gate,
       enabled by the OR of their registered valids, or have none. The tree
       balances each gated branch against the registers that launch into it
       and capture from it, and the skew across each gate's boundary is
       reported after the tree and on the routed chip.
     - the register comparison through frame detection; the boundary skew
       report at CTS and after routing; setup at slow in sign-off
     - passed in r40 and in the release build r41: boundary skew -0.131 to
       +0.047 ns after the tree, -0.465 to +0.217 ns routed at slow
       (``runs/r40_gate_boundaries_*.csv``, which r41 repeated); setup
       +0.180 ns
   * - P3
     - An enable narrower than a register's load condition, in a case that
       the twelve locked chip runs do not reach, passes every check of
       release 1.4: ``equiv`` compares release 2.0's netlist with release
       2.0's RTL, which hold the same narrow enable, and gate simulation and
       mutants use the locked bench. A rule of one clock edge per strobe also
       fails good gates, since the estimator's even and odd gates stop every
       other cycle while it works, and the FIFO's stage gate runs during pass
       10 with ``est_busy`` low.
     - high
     - The sign-off command's RTL comparison also runs with release 1.4's
       RTL, taken from its commit, against release 2.0's synthesized netlist.
       A lockstep bench runs both RTLs on every chip and unit case with
       ``scan_en`` at 0 and compares every register each core cycle. Each
       unit bench compares every new gate's clock edges with the count that
       the gating plan gives it.
     - the RTL comparison with release 1.4; the lockstep bench, and a
       mutant with a narrowed enable that it catches
     - passed with listed rows: the comparison is open on the estimator's
       allowed registers and the undecided multiplier stages (r40, r41); the
       narrowed products gate is caught by 15 of 15 lockstep runs, while 11
       of the 12 locked chip runs pass it
   * - P4
     - Most of the host input side is on ``host_clk`` (512 of its 618 clock
       sinks are input FIFO storage). A gate there adds its own delay (0.29
       to 0.43 ns at slow in r31 and r32) in front of those flops only, while
       the tree balances ``core_clk`` branches alone, and the first flop of
       scan chain 15 has +0.029 ns of scan-in hold at fast. The saving is
       about 1 mW.
     - medium
     - ``host_clk`` and ``afe_clk`` registers stay ungated.
     - scan-in hold at fast and slow in the release 2.0 sign-off
     - passed in r40 and r41: +0.104 ns at fast, +0.528 ns at slow

No review covered the slot timer with a missing or bouncing zero crossing,
``CORR_TAPS`` at 32 and 128 beyond cell count and latency, the logic inside
the crossings, or how sign-off places IR sources on the VSS pads.
