Truncation cases near the end of a packet
=========================================

In release 1.3, ``packet_open`` in ``prx_host_tx`` clears when a symbol
packet's last word enters the 32-word output FIFO. A link or datapath soft
reset during about the last 32 words that the serializer sends therefore cuts
the packet without a ``truncated`` pulse and without bit 10 of the next
header. r36 adds cases for that stretch of the packet and for the boundary
that the fix sets (Host link, Resets), and runs them on the RTL of release
1.3 before any RTL change. The RTL of commit 4ba78bc is that of release 1.3
(checksum ``688db5b6e6b2``, as computed by the synthesis script).

What was run
------------

Both benches were built with Verilator 5.046. The host link unit bench
(``tests/unit/host_link/run.sh``) ran with its 14 new cases, listed below. The
chip bench (``tests/run_bench.sh``) ran all 12 runs of ``design.json``, where
``reset_tail`` now stands in place of ``reset_link``. ``reset_link`` also ran
on its own. Nothing else was run, and no flow stage.

Cases
-----

Each unit case writes ``SOFT_RESET`` into the register block at a chosen
``core_clk`` edge during a symbol packet of 274 to 634 words and reads back
``IRQ_STATUS`` after the next packet. The expected pulses, bit 10 and
``IRQ_STATUS`` come from ``reset_near_end`` in the link model.

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 16 24

   * - Cases
     - Reset
     - Reset written or sampled
     - Words lost
     - Expected report
   * - 0, 7
     - link, datapath
     - While the word 32 from the end is on ``host_dout``
     - 32
     - 1 pulse, bit 10
   * - 1, 8
     - link, datapath
     - While the word 16 from the end is on ``host_dout``
     - 16
     - 1 pulse, bit 10
   * - 2, 9
     - link, datapath
     - While the word before the last is on ``host_dout``, with the last
       word still in the FIFO
     - 2
     - 1 pulse, bit 10
   * - 3, 10
     - link, datapath
     - While the popped last word is on ``host_dout``
     - 1
     - 1 pulse, bit 10
   * - 4, 11
     - link, datapath
     - Sampled by the tracker at c1 + 6
     - 0
     - 1 pulse, bit 10
   * - 5, 12
     - link, datapath
     - Sampled by the tracker at c1 + 7
     - 0
     - none
   * - 6, 13
     - link, datapath
     - While a register reply queued behind the packet starts on
       ``host_dout``
     - 0 of the packet
     - 1 pulse, bit 10

``reset_tail`` of the chip bench repeats ``reset_link`` and then writes
``SOFT_RESET`` over the link while word 376 of the 402-word packet of symbol
1 in the last frame is being sent. The reset cuts the packet 16 words before
its end, and the bench expects bit 10 in the next header and ``TRUNC_COUNT``
2.

Results on the release 1.3 RTL
------------------------------

The unit bench fails. Its progress lines and first 20 errors, as printed::

    phase 10: 14 soft resets near the end of a packet
    tail case 0: link reset at word 32 from the end, 242 of 274 words received, 0 truncated pulses, expected 1 with bit 10 = 1
    FAIL: 9398494878 ps: tail case 0: 0 truncated pulses, expected 1
    FAIL: 9413820000 ps: symbol 7 truncation flag 0, expected 1
    FAIL: 9413820000 ps: symbol 7 word 0 is 10230, expected 10630
    FAIL: 9574780000 ps: reply word 1 is 00002, expected 0000a
    tail case 1: link reset at word 16 from the end, 288 of 304 words received, 0 truncated pulses, expected 1 with bit 10 = 1
    FAIL: 9591612153 ps: tail case 1: 0 truncated pulses, expected 1
    FAIL: 9606940000 ps: symbol 7 truncation flag 0, expected 1
    FAIL: 9606940000 ps: symbol 7 word 0 is 10230, expected 10630
    FAIL: 9767900000 ps: reply word 1 is 00002, expected 0000a
    tail case 2: link reset at word 2 from the end, 438 of 440 words received, 0 truncated pulses, expected 1 with bit 10 = 1
    FAIL: 9790770853 ps: tail case 2: 0 truncated pulses, expected 1
    FAIL: 9806100000 ps: symbol 7 truncation flag 0, expected 1
    FAIL: 9806100000 ps: symbol 7 word 0 is 10230, expected 10630
    FAIL: 9967060000 ps: reply word 1 is 00002, expected 0000a
    tail case 3: link reset at word 1 from the end, 633 of 634 words received, 0 truncated pulses, expected 1 with bit 10 = 1
    FAIL: 9997695909 ps: tail case 3: 0 truncated pulses, expected 1
    FAIL: 10013020000 ps: symbol 7 truncation flag 0, expected 1
    FAIL: 10013020000 ps: symbol 7 word 0 is 10230, expected 10630
    FAIL: 10173980000 ps: reply word 1 is 00002, expected 0000a
    tail case 4: link reset at c1+6 (sampled at c1+6), 274 of 274 words received, 0 truncated pulses, expected 1 with bit 10 = 1
    FAIL: 10190254873 ps: tail case 4: 0 truncated pulses, expected 1
    FAIL: 10205580000 ps: symbol 7 truncation flag 0, expected 1
    FAIL: 10205580000 ps: symbol 7 word 0 is 10230, expected 10630
    FAIL: 10366540000 ps: reply word 1 is 00002, expected 0000a
    tail case 5: link reset at c1+7 (sampled at c1+7), 304 of 304 words received, 0 truncated pulses, expected 0 with bit 10 = 0
    tail case 6: link reset at the reply behind the packet, 440 of 440 words received, 0 truncated pulses, expected 1 with bit 10 = 1
    tail case 7: datapath reset at word 32 from the end, 602 of 634 words received, 0 truncated pulses, expected 1 with bit 10 = 1
    tail case 8: datapath reset at word 16 from the end, 258 of 274 words received, 0 truncated pulses, expected 1 with bit 10 = 1
    tail case 9: datapath reset at word 2 from the end, 302 of 304 words received, 0 truncated pulses, expected 1 with bit 10 = 1
    tail case 10: datapath reset at word 1 from the end, 439 of 440 words received, 0 truncated pulses, expected 1 with bit 10 = 1
    tail case 11: datapath reset at c1+6 (sampled at c1+6), 634 of 634 words received, 0 truncated pulses, expected 1 with bit 10 = 1
    tail case 12: datapath reset at c1+7 (sampled at c1+7), 274 of 274 words received, 0 truncated pulses, expected 0 with bit 10 = 0
    tail case 13: datapath reset at the reply behind the packet, 304 of 304 words received, 0 truncated pulses, expected 1 with bit 10 = 1
    phase 11: counters
    tb_host_link: 48 symbol packets (34 complete, 14 cut), 72 replies, 7 truncations, 32 input drops, 1 reply drops
    FAIL: 50 errors
    FAIL: tb_host_link

Every case that expects a report gets none, and the two c1 + 7 cases pass.
The bench prints only its first 20 errors, so the errors of cases 6 to 13
show in their progress lines alone. The words lost match the cases, so the
resets land where the cases place them. The copy with the tracker on the link
reset was not reached, because ``run.sh`` stops at the first failure.

The chip bench fails ``reset_tail`` alone, as printed::

    test=reset_tail          FAIL   0.96 s
        [ 1011.158 us] ERROR symbol 10 header word 0 is 0030, expected 0430
        [ 1078.521 us] ERROR register 10 reads 0001, expected 0002 under mask ffff
        [ 1079.162 us] ERROR register 0e reads 0060, expected 000a under mask 0008
    12 runs, 1 failed, 12.93 s in all

Its log places the second reset as intended::

    [  975.318 us] SOFT_RESET 010
    [  975.758 us] symbol packet 9 cut by the reset with 16 words to go

The other 11 runs pass, and ``reset_link`` passes on its own (0.76 s).

The fix
-------

``rtl/prx_async_fifo.sv`` gains the output ``wr_empty`` after ``wr_full``,
true when the next write pointer equals the synchronized read pointer. The
other two instances of the FIFO leave it open. In ``rtl/prx_host_tx.sv``,
``u_out_fifo`` drives ``fifo_drained`` from it, and the tracker gains
``packet_draining`` and ``drain_seen[3:0]``, reset by ``por_n``.
``packet_draining`` is set at ``packet_end`` and cleared by
``drain_seen[3]`` or while ``running`` is 0, ``drain_seen`` shifts in
``packet_draining & fifo_drained``, and ``reset_cut`` becomes
``(packet_open | packet_draining) & ~running``. Nothing else changes. The RTL
checksum becomes ``fa739df66f2c``.

Results with the fix
--------------------

The host link unit bench passes, and its copy with the tracker on the link
reset still fails as it must::

    tail case 0: link reset at word 32 from the end, 242 of 274 words received, 1 truncated pulses, expected 1 with bit 10 = 1
    tail case 1: link reset at word 16 from the end, 288 of 304 words received, 1 truncated pulses, expected 1 with bit 10 = 1
    tail case 2: link reset at word 2 from the end, 438 of 440 words received, 1 truncated pulses, expected 1 with bit 10 = 1
    tail case 3: link reset at word 1 from the end, 633 of 634 words received, 1 truncated pulses, expected 1 with bit 10 = 1
    tail case 4: link reset at c1+6 (sampled at c1+6), 274 of 274 words received, 1 truncated pulses, expected 1 with bit 10 = 1
    tail case 5: link reset at c1+7 (sampled at c1+7), 304 of 304 words received, 0 truncated pulses, expected 0 with bit 10 = 0
    tail case 6: link reset at the reply behind the packet, 440 of 440 words received, 1 truncated pulses, expected 1 with bit 10 = 1
    tail case 7: datapath reset at word 32 from the end, 602 of 634 words received, 1 truncated pulses, expected 1 with bit 10 = 1
    tail case 8: datapath reset at word 16 from the end, 258 of 274 words received, 1 truncated pulses, expected 1 with bit 10 = 1
    tail case 9: datapath reset at word 2 from the end, 302 of 304 words received, 1 truncated pulses, expected 1 with bit 10 = 1
    tail case 10: datapath reset at word 1 from the end, 439 of 440 words received, 1 truncated pulses, expected 1 with bit 10 = 1
    tail case 11: datapath reset at c1+6 (sampled at c1+6), 634 of 634 words received, 1 truncated pulses, expected 1 with bit 10 = 1
    tail case 12: datapath reset at c1+7 (sampled at c1+7), 274 of 274 words received, 0 truncated pulses, expected 0 with bit 10 = 0
    tail case 13: datapath reset at the reply behind the packet, 304 of 304 words received, 1 truncated pulses, expected 1 with bit 10 = 1
    phase 11: counters
    tb_host_link: 48 symbol packets (34 complete, 14 cut), 72 replies, 19 truncations, 32 input drops, 1 reply drops
    PASS
    run: PASS, and the tracker on the link reset fails as it must

The chip bench passes all 12 runs of ``design.json``::

    test=workload            PASS   0.92 s  FIGURE symbol_cycles 6096 FIGURE fft_window_start_ns 867736 FIGURE fft_window_end_ns 877736 FIGURE est_window_start_ns 902575 FIGURE est_window_end_ns 912575
    test=guard264            PASS   0.45 s  FIGURE symbol_cycles_guard264 6183
    test=registers           PASS   0.65 s
    test=reset_afe           PASS   0.74 s
    test=reset_tail          PASS   1.02 s
    test=reset_core          PASS   0.99 s
    test=reset_pin           PASS   1.19 s
    test=host_stop           PASS   0.70 s
    test=tone_map            PASS   1.69 s
    test=impulse             PASS   0.62 s
    test=offset              PASS   2.08 s
    test=gain                PASS   0.63 s
    12 runs, 0 failed, 11.69 s in all

``reset_link`` passes on its own (0.58 s), and the bench's self-test catches
all six damaged cases. The other unit benches pass: ``frontend`` (12 of 12,
with the FIFO at 40 ns and 8.333 ns), ``registers``, ``slot_timer`` (4 of 4),
``framer`` (4 of 4), ``estimator`` (7 of 7) and ``fft`` (9 of 9).

``tests/unit/host_link/synth.sh`` maps the units at the slow corner without
wires and passes. Against the same script on the release 1.3 files of the two
changed modules, ``prx_host_tx`` has 884 flip-flops instead of 879, 4,447
cells instead of 4,546, and a worst slack of 3.17 ns instead of 3.24 ns. The
cell count moves with ABC's mapping of the whole unit, and it is not the
size of the change.

The sign-off command on the sources, ``signoff run signoff/prx_chip.toml
--only lock,design,bench -j 4``, printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 14 s
    SIGNOFF PARTIAL prx_chip (not signed off): 3 passed; not run: coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Its bench check ran ``test=reset_tail`` among the 12 runs. With 13 runs the
design check fails (``bench/runs: 13 runs (at most 12)``, tried on a scratch
copy), which is why ``reset_tail`` replaces ``reset_link`` in the list.
Coverage, mutants, gate simulation and the flow were not run.

Mutants of the new lines
------------------------

``tests/unit/host_link/mutants.sh`` puts each mutant into a copy of the RTL,
runs the unit bench on it without the copy that resets the tracker with the
link, and compares the verdict with its list. Its first run listed every
mutant as caught and failed, because comparing ``wr_empty`` with
``wr_ptr_gray`` survived. Its lines, with the build folder written as
``BUILD_DIR``::

    empty_on_current_pointer     survived listed caught
    FAIL: empty_on_current_pointer survived, listed as caught, see BUILD_DIR/host_link_mutants/empty_on_current_pointer.log
    mutants: 8 of 9 caught
    FAIL: 1 differ from the list

That mutant differs from the design only when a word is written in the cycle
that ends at c1 + 2, where the write side first sees the FIFO empty. Two link
cases were therefore added. The bench predicts the last pop one ``host_clk``
cycle ahead and issues a read of ``ID`` straight to the register block, so
that the reply's first word is written at c1 + 2 or at c1 + 3, checks the
edges it got, and resets while the reply starts on ``host_dout``. The model
gives a report at c1 + 2 and none at c1 + 3. On the release 1.3 RTL the
first of them fails like the other cases and the second passes::

    tail case 14: link reset at the reply written at c1+2, 440 of 440 words received, 0 truncated pulses, expected 1 with bit 10 = 1
    tail case 15: link reset at the reply written at c1+3, 634 of 634 words received, 0 truncated pulses, expected 0 with bit 10 = 0

With the fix, the unit bench passes all 16 cases, and the tracker copy on
the link reset still fails as it must::

    tail case 14: link reset at the reply written at c1+2, 440 of 440 words received, 1 truncated pulses, expected 1 with bit 10 = 1
    tail case 15: link reset at the reply written at c1+3, 634 of 634 words received, 0 truncated pulses, expected 0 with bit 10 = 0
    tb_host_link: 52 symbol packets (38 complete, 14 cut), 74 replies, 20 truncations, 32 input drops, 1 reply drops
    PASS
    run: PASS, and the tracker on the link reset fails as it must

The script then catches all nine mutants, as printed::

    design                       passes
    cut_without_draining         caught   listed caught   FAIL: 9398494878 ps: tail case 0: 0 truncated pulses, expected 1
    clear_at_drain_seen_2        caught   listed caught   FAIL: 10190254873 ps: tail case 4: 0 truncated pulses, expected 1
    clear_at_drain_seen_0        caught   listed caught   FAIL: 10190254873 ps: tail case 4: 0 truncated pulses, expected 1
    no_set_at_packet_end         caught   listed caught   FAIL: 9398494878 ps: tail case 0: 0 truncated pulses, expected 1
    no_clear_while_reset         caught   listed caught   FAIL: 9398494878 ps: tail case 0: 5 truncated pulses, expected 1
    drain_seen_without_drained   caught   listed caught   FAIL: 9591612153 ps: tail case 1: 0 truncated pulses, expected 1
    drain_seen_shifted_down      caught   listed caught   FAIL: 10190254873 ps: tail case 4: 0 truncated pulses, expected 1
    empty_on_current_pointer     caught   listed caught   FAIL: 12166375825 ps: tail case 14: 0 truncated pulses, expected 1
    draining_on_link_reset       caught   listed caught   FAIL: 9398494878 ps: tail case 0: 0 truncated pulses, expected 1
    mutants: 9 of 9 caught
    mutants: PASS

``draining_on_link_reset`` resets ``packet_draining`` and ``drain_seen``
with ``core_rst_n``. The link reset then clears ``packet_draining`` at once,
before the tracker samples ``running`` low, and no cut after the last push is
reported. No mutant survives. The sign-off's own mutants check was not run
on this RTL.
