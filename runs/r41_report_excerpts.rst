Report excerpts of r41 (commit 62facd7)
=======================================

Short excerpts of r41's sign-off for the release record: the whole run (FFT power window) and the power and IR run over the estimator window, the project's own checks and the scan hold reports. Written by ``scripts/report_excerpts.py`` from:

- full run ``build/signoff/full``, est run ``build/signoff/est``
- own checks ``build/own``, flow ``build/flow``
- printed output ``build/printed.log``

Verdicts (r41, commit 62facd7)
------------------------------

====  ==========================================  =======  =======  ======================  ==============================================================
Run   Window                                      Verdict  Release  Checks                  Headline figures
====  ==========================================  =======  =======  ======================  ==============================================================
full  FFT window, inside FFT passes 2 to 10       OPEN     no       29 pass, 1 open, 4 n/a  setup +0.180 ns, hold +0.031 ns, power 73.3 mW, IR drop 0.315%
est   estimator window, around an estimator pass  PARTIAL  no       5 pass, 29 not run      power 61.5 mW, IR drop 0.320%
====  ==========================================  =======  =======  ======================  ==============================================================

Printed by the sign-off command::

    SIGNOFF OPEN prx_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PARTIAL prx_chip_est (not signed off): 5 passed; not run: lock, design, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, faults, record

Checks of the full run that did not pass, item by item::

    routing/top_layer fail: 50 nets above Metal5: afe_clk on TopMetal2 at 105.000 1657.000 um, afe_data[0] on TopMetal2 at 105.000 1171.000 um, afe_data[10] on TopMetal2 at 105.000 2062.000 um, afe_data[11] on TopMetal2 at 105.000 2143.000 um, afe_data[1] on TopMetal2 at 105.000 1252.000 um and 45 more (pending: tool: the nets named are the 50 pad nets, whose only shapes above Metal5 are the bond pads' TopMetal2 connections placed with the pad ring; the sign-off run's own figures for signal wiring, wire_length_TopMetal1_um and wire_length_TopMetal2_um, are 0 um in r12, r17, r22, r23, r27, r31, r32, r33, r35 and r39, which stand in for this item; tried again with signoff 1.6d on r17's layout, in r22, in r23, in r27, in r31, in r32, in r33, in r35 and in r39, it named the same 50 nets at their bond pads)

Every check of the est run that ran passed or does not apply.

Worst setup and hold paths (r41, commit 62facd7)
------------------------------------------------

The worst path of each ``setup.rpt`` and ``hold.rpt`` of the full run, checked against report.json's slack figures. Slack in ns.

=======  ===============  =====  ========  ========  =================================================================  ====================================================================
Mode     Corner           Check  Slack     Group     Startpoint                                                         Endpoint
=======  ===============  =====  ========  ========  =================================================================  ====================================================================
func     slow_1p08V_125C  setup  +0.1803   core_clk  ``u_core.u_estimator.product_add$_DFF_PN0_``                       ``u_core.u_estimator.chan_est_wdata[43]$_DFFE_PP_``
func     slow_1p08V_125C  hold   +0.1160   core_clk  ``u_core.u_correlator.u_energy_mult.partial_low[2]$_DFF_P_``       ``u_core.u_interpolator.last_mu[19]$_DFFE_PN0P_``
func     fast_1p32V_m40C  setup  +4.9806   core_clk  ``u_core.u_estimator.u_correction.u_divider.step[0]$_DFFE_PN0P_``  ``u_core.u_estimator.u_correction.u_divider.remainder[7]$_DFFE_PP_``
func     fast_1p32V_m40C  hold   +0.0314   core_clk  ``u_core.u_framer.symbol_final$_DFF_PN0_``                         ``u_core.u_interpolator.pending_symbol[1]$_DFF_PN0_``
shift    slow_1p08V_125C  setup  +19.0578  core_clk  ``u_core.slot_snr.rdata[63]$_DFFE_PP_``                            ``host_dout[15]``
shift    slow_1p08V_125C  hold   +0.1160   core_clk  ``u_core.u_correlator.u_energy_mult.partial_low[2]$_DFF_P_``       ``u_core.u_interpolator.last_mu[19]$_DFFE_PN0P_``
shift    fast_1p32V_m40C  setup  +24.5593  core_clk  ``u_core.u_host_rx.u_decoder.snr_read_carrier[6]$_DFFE_PN0P_``     ``host_dout[12]``
shift    fast_1p32V_m40C  hold   +0.0314   core_clk  ``u_core.u_framer.symbol_final$_DFF_PN0_``                         ``u_core.u_interpolator.pending_symbol[1]$_DFF_PN0_``
capture  slow_1p08V_125C  setup  +0.1803   core_clk  ``u_core.u_estimator.product_add$_DFF_PN0_``                       ``u_core.u_estimator.chan_est_wdata[43]$_DFFE_PP_``
capture  slow_1p08V_125C  hold   +0.1160   core_clk  ``u_core.u_correlator.u_energy_mult.partial_low[2]$_DFF_P_``       ``u_core.u_interpolator.last_mu[19]$_DFFE_PN0P_``
capture  fast_1p32V_m40C  setup  +4.9806   core_clk  ``u_core.u_estimator.u_correction.u_divider.step[0]$_DFFE_PN0P_``  ``u_core.u_estimator.u_correction.u_divider.remainder[7]$_DFFE_PP_``
capture  fast_1p32V_m40C  hold   +0.0314   core_clk  ``u_core.u_framer.symbol_final$_DFF_PN0_``                         ``u_core.u_interpolator.pending_symbol[1]$_DFF_PN0_``
=======  ===============  =====  ========  ========  =================================================================  ====================================================================

func setup at slow_1p08V_125C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    Startpoint: u_core.u_estimator.product_add$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_core.u_estimator.chan_est_wdata[43]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                                     (22 clock network pins left out, the last at 3.0671)
                        0.0347    0.0001    3.0672 ^ u_core.u_estimator.product_add$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         7   67.4370    0.4323    0.6158    3.6830 ^ u_core.u_estimator.product_add$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         8   49.3865    0.0736    0.2880    3.9711 ^ place15069/X (sg13g2_buf_8)
         1    8.2972    0.1441    0.2279    4.1990 ^ _072751_/X (sg13g2_xor2_1)
         1   10.7512    0.1326    0.1725    4.3715 v _072753_/Y (sg13g2_nand2_1)
                                                     (28 pins left out)
         6   24.1173    0.1623    0.2723    9.6726 ^ place11342/X (sg13g2_buf_1)
         1    7.3345    0.1784    0.1508    9.8233 v _073296_/Y (sg13g2_nand2_1)
         2   10.6063    0.1058    0.1467    9.9700 ^ _073297_/Y (sg13g2_nand2_1)
         1    7.4267    0.1183    0.1313   10.1013 v _078287_/Y (sg13g2_nand2_1)
         1    4.1932    0.0624    0.0874   10.1886 ^ _078289_/Y (sg13g2_nand2_1)
                        0.0624    0.0003   10.1889 ^ u_core.u_estimator.chan_est_wdata[43]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                           10.1889   data arrival time

                                  8.3330    8.3330   clock core_clk (rise edge)
                                  0.0000    8.3330   clock source latency
                                                     (17 clock network pins left out, the last at 10.7879)
                        0.0327    0.0013   10.7892 ^ u_core.u_estimator.chan_est_wdata[43]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500   10.5392   clock uncertainty
                                  0.1603   10.6994   clock reconvergence pessimism
                                 -0.3302   10.3692   library setup time
                                           10.3692   data required time
                                            0.1803   slack (MET)

func hold at fast_1p32V_m40C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    Startpoint: u_core.u_framer.symbol_final$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_core.u_interpolator.pending_symbol[1]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                                     (15 clock network pins left out, the last at 0.9771)
                        0.0160    0.0021    0.9792 ^ u_core.u_framer.symbol_final$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         3   12.3880    0.0380    0.1372    1.1163 v u_core.u_framer.symbol_final$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                        0.0381    0.0008    1.1171 v u_core.u_interpolator.pending_symbol[1]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                                            1.1171   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                                     (18 clock network pins left out, the last at 1.1992)
                        0.0178    0.0037    1.2029 ^ u_core.u_interpolator.pending_symbol[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.2529   clock uncertainty
                                 -0.0703    1.1826   clock reconvergence pessimism
                                 -0.0968    1.0858   library hold time
                                            1.0858   data required time
                                            0.0314   slack (MET)

Slew, capacitance and fanout (r41, commit 62facd7)
--------------------------------------------------

Pins over as judged by the sign-off (report.json) and rows listed as violators by the STA reports (``max_slew.rpt``, ``max_capacitance.rpt``, ``max_fanout.rpt``), for func / shift / capture. The worst pin is the STA report's, over the three modes.

===========  ===============  ==============  ==============  ===================================================================================
Check        Corner           Over, sign-off  Violators, STA  Worst pin in the STA reports
===========  ===============  ==============  ==============  ===================================================================================
slew         slow_1p08V_125C  0 / 0 / 0       25 / 25 / 25    ``pad_host_dout_valid/pad`` 3.74869 ns against 1.2, slack -2.54869 (violated, func)
slew         typ_1p20V_25C    0 / 0 / 0       25 / 25 / 25    ``pad_host_dout_valid/pad`` 2.44613 ns against 1.2, slack -1.24613 (violated, func)
slew         fast_1p32V_m40C  0 / 0 / 0       25 / 25 / 25    ``pad_host_dout_valid/pad`` 1.7306 ns against 1.2, slack -0.530598 (violated, func)
capacitance  slow_1p08V_125C  0 / 0 / 0       25 / 25 / 25    ``pad_afe_gain0/pad`` 10000 fF against 2095.28, slack -7904.72 (violated, func)
capacitance  typ_1p20V_25C    0 / 0 / 0       25 / 25 / 25    ``pad_afe_gain0/pad`` 10000 fF against 4213.05, slack -5786.95 (violated, func)
capacitance  fast_1p32V_m40C  0 / 0 / 0       25 / 25 / 25    ``pad_afe_gain0/pad`` 10000 fF against 6495.52, slack -3504.48 (violated, func)
fanout       slow_1p08V_125C  0 / 0 / 0       3 / 3 / 3       ``place11961/X`` 12 against 8, slack -4 (violated, func)
fanout       typ_1p20V_25C    0 / 0 / 0       3 / 3 / 3       ``place11961/X`` 12 against 8, slack -4 (violated, func)
fanout       fast_1p32V_m40C  0 / 0 / 0       3 / 3 / 3       ``place11961/X`` 12 against 8, slack -4 (violated, func)
===========  ===============  ==============  ==============  ===================================================================================

The sign-off's judged worst in func mode, and its notes on what it leaves out::

    slew/func/slow_1p08V_125C pass: 0 pins over; worst
    slew/func/typ_1p20V_25C pass: 0 pins over; worst
    slew/func/fast_1p32V_m40C pass: 0 pins over; worst
    capacitance/func/slow_1p08V_125C pass: 0 pins over; worst pad_afe_gain0/pad 1e+04 fF (at most 1.5e+04), pad_afe_gain1/pad 1e+04 fF (at most 1.5e+04)
    capacitance/func/typ_1p20V_25C pass: 0 pins over; worst pad_afe_gain0/pad 1e+04 fF (at most 1.5e+04), pad_afe_gain1/pad 1e+04 fF (at most 1.5e+04)
    capacitance/func/fast_1p32V_m40C pass: 0 pins over; worst pad_afe_gain0/pad 1e+04 fF (at most 1.5e+04), pad_afe_gain1/pad 1e+04 fF (at most 1.5e+04)
    fanout/func/slow_1p08V_125C pass: 0 pins over; worst place11961/X 4 (at most 8), place11752/X 5 (at most 8)
    fanout/func/typ_1p20V_25C pass: 0 pins over; worst place11961/X 4 (at most 8), place11752/X 5 (at most 8)
    fanout/func/fast_1p32V_m40C pass: 0 pins over; worst place11961/X 4 (at most 8), place11752/X 5 (at most 8)
    note: 25 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged
    note: antenna diodes count as capacitance, and not as fanout

IR drop (r41, commit 62facd7)
-----------------------------

Static IR drop of the core rails, full run over the FFT window, inside FFT passes 2 to 10, est run over the estimator window, around an estimator pass: the sign-off's judged item, and the solver's worst and average drop from ``ir/<rail>.log``.

========================  ====  ================================================================================================  ==============  ============
Window                    Rail  Sign-off item                                                                                     Worst drop      Average drop
========================  ====  ================================================================================================  ==============  ============
fft, 867736 to 877736 ns  VDD   pass: ``0.28208 % (at most 1.6), 3.38 mV at antenna_sram_1093 (1266.96, 767.34)``                 3.39 mV, 0.28%  2.31 mV
fft, 867736 to 877736 ns  VSS   pass: ``0.31533 % (at most 1.6), 3.78 mV at clkbuf_leaf_12_core_clk_tap (1275.6, 770.73)``        3.78 mV, 0.32%  2.78 mV
est, 902575 to 912575 ns  VDD   pass: ``0.27583 % (at most 1.6), 3.31 mV at clkbuf_6_53_0_core_clk_tap_regs (1569.84, 1613.55)``  3.31 mV, 0.28%  2.32 mV
est, 902575 to 912575 ns  VSS   pass: ``0.31983 % (at most 1.6), 3.84 mV at clkbuf_6_51_0_core_clk_tap_regs (1773.84, 1610.67)``  3.84 mV, 0.32%  2.78 mV
========================  ====  ================================================================================================  ==============  ============

The 3 worst points of each rail, from ``ir/<rail>.voltage.csv`` (um):

======  ====  =========  ======  ==================  =======================================
Window  Rail  Drop (mV)  Layer   Point               Instance/terminal
======  ====  =========  ======  ==================  =======================================
fft     VDD   3.385      Metal1  (1266.96, 767.34)   ``antenna_sram_1093/VDD``
fft     VDD   3.385      Metal1  (1275.6, 767.847)   ``clkbuf_leaf_12_core_clk_tap/VDD``
fft     VDD   3.385      Metal1  (1268.47, 767.438)  ``u_core.fft_b1.u_macro_22560/VDD``
fft     VSS   3.784      Metal1  (1275.6, 770.73)    ``clkbuf_leaf_12_core_clk_tap/VSS``
fft     VSS   3.782      Metal1  (1286.16, 771.12)   ``FILLER_99_1862/VSS``
fft     VSS   3.782      Metal1  (1283.72, 770.912)  ``hold23580/VSS``
est     VDD   3.310      Metal1  (1563.36, 1614.06)  ``FILLER_322_2439/VDD``
est     VDD   3.310      Metal1  (1569.84, 1613.55)  ``clkbuf_6_53_0_core_clk_tap_regs/VDD``
est     VDD   3.306      Metal1  (1576.43, 1613.73)  ``_062333_/VDD``
est     VSS   3.838      Metal1  (1757.28, 1610.28)  ``FILLER_321_2840/VSS``
est     VSS   3.838      Metal1  (1760.16, 1610.28)  ``FILLER_321_2848/VSS``
est     VSS   3.838      Metal1  (1761.36, 1610.28)  ``FILLER_321_2852/VSS``
======  ====  =========  ======  ==================  =======================================

Supply EM (r41, commit 62facd7)
-------------------------------

From the printed output of ``scripts/check_em.py`` (it saves only the supply shapes it dumps): every VDD and VSS segment's current from the ir check, at the check's margin, against its derated share of the LEF limit. Shares are of that derated limit.

======  ===  =============  ============  ==============  ===============
Window  Net  Wire segments  Via segments  Over the limit  Largest current
======  ===  =============  ============  ==============  ===============
fft     VDD  375,310        36,721        0               9.572 mA
fft     VSS  359,664        37,104        0               11.72 mA
est     VDD  375,310        36,721        0               10.34 mA
est     VSS  359,664        37,104        0               11.62 mA
======  ===  =============  ============  ==============  ===============

Worst share of the derated limit per layer; on the cut layers every element is a via array:

=========  ==========  =======  =======  =======  =======
Layer      Elements    fft VDD  fft VSS  est VDD  est VSS
=========  ==========  =======  =======  =======  =======
Metal1     wires       47%      41%      41%      40%
Via1       via arrays  4%       5%       4%       5%
Via2       via arrays  4%       5%       4%       5%
Via3       via arrays  4%       5%       4%       5%
Metal4     wires       13%      23%      12%      14%
Via4       via arrays  4%       5%       4%       5%
Metal5     wires       9%       21%      9%       19%
TopVia1    via arrays  12%      20%      15%      25%
TopMetal1  wires       8%       15%      9%       16%
TopVia2    via arrays  6%       11%      6%       11%
TopMetal2  wires       13%      16%      14%      16%
=========  ==========  =======  =======  =======  =======

Worst printed element per class:

==============  ======  ===  =====  =========  ========================================
Class           Window  Net  Share  Layer      Where (um)
==============  ======  ===  =====  =========  ========================================
pad connection  fft     VSS  16.4%  TopMetal2  (2210.52, 1229.88) to (2222.64, 1224)
rail            fft     VDD  47.2%  Metal1     (845.65, 767.34) to (845.91, 767.34)
ring            est     VSS  11.4%  TopMetal1  (2210.52, 1229.88) to (2210.52, 1240.18)
strap           est     VSS  16.1%  Metal5     (1109.15, 2166.06) to (1117.16, 2166.06)
via array       est     VSS  25.2%  TopVia1    (1117.16, 2166.06)
via landing     fft     VSS  41.3%  Metal1     (1167.15, 1285.2) to (1170.08, 1285.2)
==============  ======  ===  =====  =========  ========================================

The worst segments it printed, window by window, and its verdict::

    fft VDD   47.2%  rail on Metal1 at (845.65, 767.34) to (845.91, 767.34), 0.06643 mA in 0.44 um, 0.189 mA/um at 1.25 times, allowed 0.4 mA/um
    fft VDD   47.2%  rail on Metal1 at (845.91, 767.34) to (846.02, 767.34), 0.06643 mA in 0.44 um, 0.189 mA/um at 1.25 times, allowed 0.4 mA/um
    fft VDD   46.8%  rail on Metal1 at (692.83, 699.3) to (694.575, 699.3), 0.06587 mA in 0.44 um, 0.187 mA/um at 1.25 times, allowed 0.4 mA/um
    fft VDD   42.9%  rail on Metal1 at (642.16, 699.3) to (646.56, 699.3), 0.06039 mA in 0.44 um, 0.172 mA/um at 1.25 times, allowed 0.4 mA/um
    fft VDD   42.9%  rail on Metal1 at (646.56, 699.3) to (648.975, 699.3), 0.06039 mA in 0.44 um, 0.172 mA/um at 1.25 times, allowed 0.4 mA/um
    fft VSS   41.3%  via landing on Metal1 at (1167.15, 1285.2) to (1170.08, 1285.2), 0.05811 mA in 0.44 um, 0.165 mA/um at 1.25 times, allowed 0.4 mA/um
    fft VSS   41.2%  rail on Metal1 at (1172.03, 1285.2) to (1172.29, 1285.2), 0.05794 mA in 0.44 um, 0.165 mA/um at 1.25 times, allowed 0.4 mA/um
    fft VSS   41.2%  rail on Metal1 at (1172.29, 1285.2) to (1173.88, 1285.2), 0.05794 mA in 0.44 um, 0.165 mA/um at 1.25 times, allowed 0.4 mA/um
    fft VSS   40.9%  rail on Metal1 at (1176.97, 1285.2) to (1177.23, 1285.2), 0.05765 mA in 0.44 um, 0.164 mA/um at 1.25 times, allowed 0.4 mA/um
    fft VSS   40.9%  rail on Metal1 at (1177.23, 1285.2) to (1177.7, 1285.2), 0.05765 mA in 0.44 um, 0.164 mA/um at 1.25 times, allowed 0.4 mA/um
    est VDD   40.5%  rail on Metal1 at (1150.01, 1281.42) to (1150.27, 1281.42), 0.05704 mA in 0.44 um, 0.162 mA/um at 1.25 times, allowed 0.4 mA/um
    est VDD   40.5%  rail on Metal1 at (1150.27, 1281.42) to (1151.36, 1281.42), 0.05704 mA in 0.44 um, 0.162 mA/um at 1.25 times, allowed 0.4 mA/um
    est VDD   40.4%  rail on Metal1 at (1154.22, 1281.42) to (1154.48, 1281.42), 0.05688 mA in 0.44 um, 0.162 mA/um at 1.25 times, allowed 0.4 mA/um
    est VDD   40.4%  rail on Metal1 at (1154.48, 1281.42) to (1155.32, 1281.42), 0.05688 mA in 0.44 um, 0.162 mA/um at 1.25 times, allowed 0.4 mA/um
    est VDD   40.3%  rail on Metal1 at (1157.31, 1281.42) to (1157.57, 1281.42), 0.05675 mA in 0.44 um, 0.161 mA/um at 1.25 times, allowed 0.4 mA/um
    est VSS   40.0%  via landing on Metal1 at (1167.15, 1285.2) to (1170.08, 1285.2), 0.05637 mA in 0.44 um, 0.16 mA/um at 1.25 times, allowed 0.4 mA/um
    est VSS   39.9%  rail on Metal1 at (1172.03, 1285.2) to (1172.29, 1285.2), 0.05622 mA in 0.44 um, 0.16 mA/um at 1.25 times, allowed 0.4 mA/um
    est VSS   39.9%  rail on Metal1 at (1172.29, 1285.2) to (1173.88, 1285.2), 0.05622 mA in 0.44 um, 0.16 mA/um at 1.25 times, allowed 0.4 mA/um
    est VSS   39.7%  rail on Metal1 at (1176.97, 1285.2) to (1177.23, 1285.2), 0.05592 mA in 0.44 um, 0.159 mA/um at 1.25 times, allowed 0.4 mA/um
    est VSS   39.7%  rail on Metal1 at (1177.23, 1285.2) to (1177.7, 1285.2), 0.05592 mA in 0.44 um, 0.159 mA/um at 1.25 times, allowed 0.4 mA/um
    PASS: every supply segment stays under 40% of the LEF limit at 1.25 times the current of the fft and est windows

Clock insertion and trunk width (r41, commit 62facd7)
-----------------------------------------------------

Insertion of ``core_clk`` from ``pad_core_clk/pad`` (its own arrival 0.297 ns) to 6,786 register and 9 SRAM clock pins, slow corner, parasitics from build/signoff/full/parasitics/slow_1p08V_125C.spef; 6,795 pins measured, 0 unreached, 0 SRAM clock pins off core_clk, 0 registers on no clock, 152 spare flops with tied clock pins set apart. From ``clock_insertion/insertion.log``:

=========  ======  ===============================================
Insertion  ns      Pin
=========  ======  ===============================================
earliest   2.0848  ``u_core.u_interpolator.f_x0[1]$_DFF_P_/CLK``
latest     2.9629  ``u_core.u_fft.p10_out_carrier[0]$_DFF_P_/CLK``
limit      3.5000  printed by check_clock_insertion
worst 1    2.9629  ``u_core.u_fft.p10_out_carrier[0]$_DFF_P_/CLK``
worst 2    2.9629  ``u_core.u_fft.write_carrier[0]$_DFF_P_/CLK``
worst 3    2.9626  ``u_core.u_fft.p10_out_carrier[2]$_DFF_P_/CLK``
worst 4    2.9626  ``u_core.u_fft.p10_out_carrier[3]$_DFF_P_/CLK``
worst 5    2.9626  ``u_core.u_fft.write_carrier[8]$_DFF_P_/CLK``
=========  ======  ===============================================

check_clock_insertion printed::

    insertion from 2.085 ns to 2.963 ns against at most 3.500 ns
    PASS: every core_clk register and SRAM clock pin is reached within 2.963 ns

Trunk of ``core_clk``: 7 of 619 clock tree nets carry the rule ``core_clk_trunk``; 0 unruled, 0 detached, 0 unrouted. From ``trunk_width/trunk.log``, measured as check_trunk_width.py does: **25 of 25 judged segments** (25 in all) are at least 2 times their layer's minimum width.

======  ====================  ========  ======  ==========================================  ===================================================  =========
Layer   Width / spacing       At width  Length  Narrowest                                   Closest other net                                    Too close
======  ====================  ========  ======  ==========================================  ===================================================  =========
Metal3  0.4 / 0.42 (min 0.2)  17 / 17   131.5   0.4, ``core_clk_in`` at (1291.78, 2263.8)   0.55, ``core_clk_trunk2_net`` at (1294.84, 1823.47)  0
Metal4  0.4 / 0.42 (min 0.2)  8 / 8     994.7   0.4, ``core_clk_in`` at (1294.84, 2182.97)  0.55, ``core_clk_trunk2_net`` at (1294.84, 1823.47)  0
======  ====================  ========  ======  ==========================================  ===================================================  =========

Widths, spacings, lengths and gaps in um; at width is segments at the factor over those judged; too close counts pairs of a trunk segment and another net's wire under the rule's spacing.

check_trunk_width printed::

    judged 25 segments against 16432 nearby wires of 74089 other nets; trunk length Metal3 131.5 um, Metal4 994.7 um
    PASS: every trunk segment is at least 2 times its layer's minimum width and keeps the rule's spacing

Scan hold (r41, commit 62facd7)
-------------------------------

Hold slack in shift mode on the sign-off extraction, from ``reports/scan_hold_<corner>.csv``: each chain's first flop from its scan-in port, and its scan-out port (ns).

=====  ========  ================  ===================================================================  ========  ========  =================  =========  =========
Chain  Clock     Scan-in           First flop                                                           In, fast  In, slow  Scan-out           Out, fast  Out, slow
=====  ========  ================  ===================================================================  ========  ========  =================  =========  =========
0      core_clk  ``afe_data[1]``   ``u_core.ibuf0.rdata[0]$_DFFE_PP_``                                  0.268     1.053     ``host_dout[0]``   2.661      6.837
1      core_clk  ``afe_data[2]``   ``u_core.u_fft.ibuf0_we$_DFF_PN0_``                                  0.181     0.947     ``host_dout[1]``   2.698      6.937
2      core_clk  ``afe_data[3]``   ``u_core.u_fft.ibuf1_addr[6]$_DFF_P_``                               0.338     1.284     ``host_dout[2]``   2.706      6.960
3      core_clk  ``afe_data[4]``   ``u_core.u_fft.p10_out_data[3]$_DFF_P_``                             0.104     0.679     ``host_dout[3]``   2.909      7.448
4      core_clk  ``afe_data[5]``   ``u_core.u_estimator.u_products.third_a[7]$_DFF_P_``                 0.232     0.885     ``host_dout[4]``   2.922      7.459
5      core_clk  ``afe_data[6]``   ``u_core.u_estimator.u_products.u_third.partial_low[24]$_DFF_P_``    0.281     1.048     ``host_dout[5]``   2.905      7.403
6      core_clk  ``afe_data[7]``   ``u_core.u_estimator.u_products.u_second.partial_high[2]$_DFF_P_``   0.221     0.852     ``host_dout[6]``   2.906      7.402
7      core_clk  ``afe_data[8]``   ``u_core.u_estimator.u_products.second_a[1]$_DFF_P_``                0.229     0.878     ``host_dout[7]``   2.894      7.369
8      core_clk  ``afe_data[9]``   ``u_core.u_estimator.u_products.second_a[12]$_DFF_P_``               0.398     1.224     ``host_dout[8]``   2.876      7.316
9      core_clk  ``afe_data[10]``  ``u_core.u_estimator.u_products.u_second.partial_high[22]$_DFF_P_``  0.401     1.236     ``host_dout[9]``   2.854      7.253
10     core_clk  ``afe_data[11]``  ``u_core.u_estimator.u_products.first_b[6]$_DFF_P_``                 0.190     0.745     ``host_dout[10]``  3.069      7.947
11     core_clk  ``host_din[1]``   ``u_core.u_estimator.u_accumulate.u_delay.stages[1][68]$_DFF_P_``    0.319     0.969     ``host_dout[12]``  3.112      7.945
12     core_clk  ``host_din[2]``   ``u_core.u_estimator.u_accumulate.u_delay.stages[0][6]$_DFF_P_``     0.425     1.513     ``host_dout[13]``  2.979      7.532
13     core_clk  ``host_din[3]``   ``u_core.u_estimator.u_pass.hn_d[1]$_DFF_P_``                        0.166     0.867     ``host_dout[15]``  3.086      7.988
14     afe_clk   ``afe_data[0]``   ``u_core.u_afe_capture.data_in[2]$_DFF_PN0_``                        0.185     0.528     ``host_dout[11]``  2.326      6.163
15     host_clk  ``host_din[0]``   ``u_core.u_host_rx.u_in_fifo.storage[10][17]$_DFFE_PP_``             0.157     0.652     ``host_dout[14]``  2.359      6.165
=====  ========  ================  ===================================================================  ========  ========  =================  =========  =========

===============  ================  =======================================================  ==============  ===========================
Corner           Worst first flop  Where                                                    Worst scan-out  Where
===============  ================  =======================================================  ==============  ===========================
fast_1p32V_m40C  0.104             chain 3, ``u_core.u_fft.p10_out_data[3]$_DFF_P_``        2.326           chain 14, ``host_dout[11]``
slow_1p08V_125C  0.528             chain 14, ``u_core.u_afe_capture.data_in[2]$_DFF_PN0_``  6.163           chain 14, ``host_dout[11]``
===============  ================  =======================================================  ==============  ===========================

report_scan_hold.tcl printed::

    scan hold: worst 0.104 ns at fast_1p32V_m40C on the sign-off extraction
    scan hold: worst 0.528 ns at slow_1p08V_125C on the sign-off extraction
