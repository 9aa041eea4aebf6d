Report excerpts of r49 (commit 745426c)
=======================================

Short excerpts of r49's sign-off for the release record: the whole run (FFT power window) and the power and IR run over the estimator window, the project's own checks and the scan hold reports. Written by ``scripts/report_excerpts.py`` from:

- full run ``build/signoff/full``, est run ``build/signoff/est``
- own checks ``build/own``, flow ``build/flow``
- printed output of ``make signoff``

Verdicts (r49, commit 745426c)
------------------------------

====  ==========================================  =======  =======  ======================  ==============================================================
Run   Window                                      Verdict  Release  Checks                  Headline figures
====  ==========================================  =======  =======  ======================  ==============================================================
full  FFT window, inside FFT passes 2 to 10       OPEN     no       28 pass, 1 open, 5 n/a  setup +0.166 ns, hold +0.034 ns, power 74.0 mW, IR drop 0.326%
est   estimator window, around an estimator pass  PARTIAL  no       5 pass, 29 not run      power 67.0 mW, IR drop 0.340%
====  ==========================================  =======  =======  ======================  ==============================================================

Printed by the sign-off command::

    SIGNOFF OPEN prx_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PARTIAL prx_chip_est (not signed off): 5 passed; not run: lock, design, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, faults, record

Checks of the full run that did not pass, item by item::

    routing/top_layer fail: 50 nets above Metal5: afe_clk on TopMetal2 at 105.000 1657.000 um, afe_data[0] on TopMetal2 at 105.000 1171.000 um, afe_data[10] on TopMetal2 at 105.000 2062.000 um, afe_data[11] on TopMetal2 at 105.000 2143.000 um, afe_data[1] on TopMetal2 at 105.000 1252.000 um and 45 more (pending: tool: the nets named are the 50 pad nets, whose only shapes above Metal5 are the bond pads' TopMetal2 connections placed with the pad ring; the sign-off run's own figures for signal wiring, wire_length_TopMetal1_um and wire_length_TopMetal2_um, are 0 um in r12, r17, r22, r23, r27, r31, r32, r33, r35, r39, r41, r42, r44, r45, r46, r47 and r48, which stand in for this item; tried again with signoff 1.6d on r17's layout, in r22, in r23, in r27, in r31, in r32, in r33, in r35, in r39, in r41, in r42, in r44, in r45, in r46, in r47 and in r48, it named the same 50 nets at their bond pads)

Every check of the est run that ran passed or does not apply.

Worst setup and hold paths (r49, commit 745426c)
------------------------------------------------

The worst path of each ``setup.rpt`` and ``hold.rpt`` of the full run, checked against report.json's slack figures. Slack in ns.

=======  ===============  =====  ========  ========  ==============================================================  ==============================================================
Mode     Corner           Check  Slack     Group     Startpoint                                                      Endpoint
=======  ===============  =====  ========  ========  ==============================================================  ==============================================================
func     slow_1p08V_125C  setup  +0.1658   core_clk  ``u_core.u_estimator.product_add$_DFF_PN0_``                    ``u_core.u_estimator.chan_est_wdata[44]$_DFFE_PP_``
func     slow_1p08V_125C  hold   +0.1384   core_clk  ``u_core.u_host_tx.u_reply.data[39]$_DFFE_PP_``                 ``u_core.u_host_rx.u_decoder.snr_read_carrier[0]$_DFFE_PN0P_``
func     fast_1p32V_m40C  setup  +5.1027   core_clk  ``u_core.u_estimator.product_add$_DFF_PN0_``                    ``u_core.u_estimator.chan_est_wdata[44]$_DFFE_PP_``
func     fast_1p32V_m40C  hold   +0.0337   core_clk  ``u_core.u_estimator.u_correction.offset_delta[23]$_DFF_PN0_``  ``u_core.u_correlator.u_power_mult.product[6]$_DFF_P_``
shift    slow_1p08V_125C  setup  +19.3246  core_clk  ``u_core.tone_map.rdata[63]$_DFFE_PP_``                         ``host_dout[12]``
shift    slow_1p08V_125C  hold   +0.1386   core_clk  ``u_core.u_host_tx.u_reply.data[39]$_DFFE_PP_``                 ``u_core.u_host_rx.u_decoder.snr_read_carrier[0]$_DFFE_PN0P_``
shift    fast_1p32V_m40C  setup  +24.7013  core_clk  ``u_core.tone_map.rdata[63]$_DFFE_PP_``                         ``host_dout[12]``
shift    fast_1p32V_m40C  hold   +0.0337   core_clk  ``u_core.u_estimator.u_correction.offset_delta[23]$_DFF_PN0_``  ``u_core.u_correlator.u_power_mult.product[6]$_DFF_P_``
capture  slow_1p08V_125C  setup  +0.1658   core_clk  ``u_core.u_estimator.product_add$_DFF_PN0_``                    ``u_core.u_estimator.chan_est_wdata[44]$_DFFE_PP_``
capture  slow_1p08V_125C  hold   +0.1384   core_clk  ``u_core.u_host_tx.u_reply.data[39]$_DFFE_PP_``                 ``u_core.u_host_rx.u_decoder.snr_read_carrier[0]$_DFFE_PN0P_``
capture  fast_1p32V_m40C  setup  +5.1027   core_clk  ``u_core.u_estimator.product_add$_DFF_PN0_``                    ``u_core.u_estimator.chan_est_wdata[44]$_DFFE_PP_``
capture  fast_1p32V_m40C  hold   +0.0337   core_clk  ``u_core.u_estimator.u_correction.offset_delta[23]$_DFF_PN0_``  ``u_core.u_correlator.u_power_mult.product[6]$_DFF_P_``
=======  ===============  =====  ========  ========  ==============================================================  ==============================================================

func setup at slow_1p08V_125C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    Startpoint: u_core.u_estimator.product_add$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_core.u_estimator.chan_est_wdata[44]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                                     (20 clock network pins left out, the last at 2.7202)
                        0.0365    0.0003    2.7205 ^ u_core.u_estimator.product_add$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2    8.9256    0.0852    0.3404    3.0608 ^ u_core.u_estimator.product_add$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         8   67.4880    0.2224    0.2865    3.3473 ^ fanout23099/X (sg13g2_buf_2)
         5   28.4630    0.1895    0.3067    3.6540 ^ place15123/X (sg13g2_buf_1)
         1   10.3525    0.0919    0.1385    3.7924 v _072988_/Y (sg13g2_inv_1)
                                                     (28 pins left out)
         7   94.9862    0.3390    0.3084    9.2051 ^ _073503_/Y (sg13g2_nand2_2)
         8   36.1133    0.2375    0.3883    9.5934 ^ place11335/X (sg13g2_buf_1)
         2   14.0113    0.1683    0.2449    9.8383 v _073521_/Y (sg13g2_nand2_1)
         1    7.2599    0.1279    0.1219    9.9602 ^ _078532_/Y (sg13g2_nand2_1)
         1    5.1507    0.0828    0.1200   10.0802 v _078534_/Y (sg13g2_nand2_1)
                        0.0828    0.0002   10.0804 v u_core.u_estimator.chan_est_wdata[44]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                           10.0804   data arrival time

                                  8.3330    8.3330   clock core_clk (rise edge)
                                  0.0000    8.3330   clock source latency
                                                     (16 clock network pins left out, the last at 10.6944)
                        0.0330    0.0005   10.6949 ^ u_core.u_estimator.chan_est_wdata[44]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500   10.4449   clock uncertainty
                                  0.1602   10.6051   clock reconvergence pessimism
                                 -0.3589   10.2462   library setup time
                                           10.2462   data required time
                                            0.1658   slack (MET)

func hold at fast_1p32V_m40C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    Startpoint: u_core.u_estimator.u_correction.offset_delta[23]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_core.u_correlator.u_power_mult.product[6]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                                     (16 clock network pins left out, the last at 0.9903)
                        0.0179    0.0021    0.9923 ^ u_core.u_estimator.u_correction.offset_delta[23]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2    8.0208    0.0292    0.1299    1.1222 v u_core.u_estimator.u_correction.offset_delta[23]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                        0.0292    0.0004    1.1226 v u_core.u_correlator.u_power_mult.product[6]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                                            1.1226   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                                     (16 clock network pins left out, the last at 1.1951)
                        0.0284    0.0075    1.2027 ^ u_core.u_correlator.u_power_mult.product[6]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.2527   clock uncertainty
                                 -0.0704    1.1822   clock reconvergence pessimism
                                 -0.0933    1.0889   library hold time
                                            1.0889   data required time
                                            0.0337   slack (MET)

Slew, capacitance and fanout (r49, commit 745426c)
--------------------------------------------------

Pins over as judged by the sign-off (report.json) and rows listed as violators by the STA reports (``max_slew.rpt``, ``max_capacitance.rpt``, ``max_fanout.rpt``), for func / shift / capture. The worst pin is the STA report's, over the three modes.

===========  ===============  ==============  ==============  ===================================================================================
Check        Corner           Over, sign-off  Violators, STA  Worst pin in the STA reports
===========  ===============  ==============  ==============  ===================================================================================
slew         slow_1p08V_125C  0 / 0 / 0       25 / 25 / 25    ``pad_host_dout_valid/pad`` 3.7487 ns against 1.2, slack -2.5487 (violated, func)
slew         typ_1p20V_25C    0 / 0 / 0       25 / 25 / 25    ``pad_host_dout_valid/pad`` 2.44616 ns against 1.2, slack -1.24616 (violated, func)
slew         fast_1p32V_m40C  0 / 0 / 0       25 / 25 / 25    ``pad_host_dout_valid/pad`` 1.7306 ns against 1.2, slack -0.5306 (violated, func)
capacitance  slow_1p08V_125C  0 / 0 / 0       25 / 25 / 25    ``pad_afe_gain0/pad`` 10000 fF against 2095.28, slack -7904.72 (violated, func)
capacitance  typ_1p20V_25C    0 / 0 / 0       25 / 25 / 25    ``pad_afe_gain0/pad`` 10000 fF against 4213.05, slack -5786.95 (violated, func)
capacitance  fast_1p32V_m40C  0 / 0 / 0       25 / 25 / 25    ``pad_afe_gain0/pad`` 10000 fF against 6495.52, slack -3504.48 (violated, func)
fanout       slow_1p08V_125C  0 / 0 / 0       7 / 7 / 7       ``place11799/X`` 24 against 8, slack -16 (violated, func)
fanout       typ_1p20V_25C    0 / 0 / 0       7 / 7 / 7       ``place11799/X`` 24 against 8, slack -16 (violated, func)
fanout       fast_1p32V_m40C  0 / 0 / 0       7 / 7 / 7       ``place11799/X`` 24 against 8, slack -16 (violated, func)
===========  ===============  ==============  ==============  ===================================================================================

The sign-off's judged worst in func mode, and its notes on what it leaves out::

    slew/func/slow_1p08V_125C pass: 0 pins over; worst
    slew/func/typ_1p20V_25C pass: 0 pins over; worst
    slew/func/fast_1p32V_m40C pass: 0 pins over; worst
    capacitance/func/slow_1p08V_125C pass: 0 pins over; worst pad_afe_gain0/pad 1e+04 fF (at most 1.5e+04), pad_afe_gain1/pad 1e+04 fF (at most 1.5e+04)
    capacitance/func/typ_1p20V_25C pass: 0 pins over; worst pad_afe_gain0/pad 1e+04 fF (at most 1.5e+04), pad_afe_gain1/pad 1e+04 fF (at most 1.5e+04)
    capacitance/func/fast_1p32V_m40C pass: 0 pins over; worst pad_afe_gain0/pad 1e+04 fF (at most 1.5e+04), pad_afe_gain1/pad 1e+04 fF (at most 1.5e+04)
    fanout/func/slow_1p08V_125C pass: 0 pins over; worst place11799/X 8 (at most 8), place11603/X 8 (at most 8)
    fanout/func/typ_1p20V_25C pass: 0 pins over; worst place11799/X 8 (at most 8), place11603/X 8 (at most 8)
    fanout/func/fast_1p32V_m40C pass: 0 pins over; worst place11799/X 8 (at most 8), place11603/X 8 (at most 8)
    note: 25 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged
    note: antenna diodes count as capacitance, and not as fanout

IR drop (r49, commit 745426c)
-----------------------------

Static IR drop of the core rails, full run over the FFT window, inside FFT passes 2 to 10, est run over the estimator window, around an estimator pass: the sign-off's judged item, and the solver's worst and average drop from ``ir/<rail>.log``.

==================================  ====  =====================================================================================================  ==============  ============
Window                              Rail  Sign-off item                                                                                          Worst drop      Average drop
==================================  ====  =====================================================================================================  ==============  ============
fft, 1.02014e+06 to 1.03014e+06 ns  VDD   pass: ``0.28908 % (at most 1.6), 3.47 mV at clkbuf_6_0__f_core_clk_tap_regs (922.32, 993.632)``        3.47 mV, 0.29%  2.35 mV
fft, 1.02014e+06 to 1.03014e+06 ns  VSS   pass: ``0.32567 % (at most 1.6), 3.91 mV at clkbuf_5_13__f_u_core.u_fft.pipe_clk (1051.92, 990.749)``  3.91 mV, 0.33%  2.83 mV
est, 1.05498e+06 to 1.06498e+06 ns  VDD   pass: ``0.29 % (at most 1.6), 3.48 mV at clkbuf_6_52__f_core_clk_tap_regs (1603.44, 1613.55)``         3.48 mV, 0.29%  2.48 mV
est, 1.05498e+06 to 1.06498e+06 ns  VSS   pass: ``0.33958 % (at most 1.6), 4.07 mV at clkbuf_6_63__f_core_clk_tap_regs (2186.64, 1852.59)``      4.07 mV, 0.34%  2.98 mV
==================================  ====  =====================================================================================================  ==============  ============

The 3 worst points of each rail, from ``ir/<rail>.voltage.csv`` (um):

======  ====  =========  ======  ==================  ============================================
Window  Rail  Drop (mV)  Layer   Point               Instance/terminal
======  ====  =========  ======  ==================  ============================================
fft     VDD   3.469      Metal1  (903.84, 994.14)    ``FILLER_158_1065/VDD``
fft     VDD   3.469      Metal1  (903.36, 994.14)    ``FILLER_159_1061/VDD``
fft     VDD   3.469      Metal1  (906.24, 994.14)    ``FILLER_159_1069/VDD``
fft     VSS   3.908      Metal1  (1051.92, 990.749)  ``clkbuf_5_13__f_u_core.u_fft.pipe_clk/VSS``
fft     VSS   3.907      Metal1  (1044, 990.36)      ``FILLER_158_1357/VSS``
fft     VSS   3.907      Metal1  (1045.07, 990.607)  ``_090324_/VSS``
est     VDD   3.480      Metal1  (1596.96, 1614.06)  ``FILLER_322_2509/VDD``
est     VDD   3.480      Metal1  (1603.44, 1613.55)  ``clkbuf_6_52__f_core_clk_tap_regs/VDD``
est     VDD   3.474      Metal1  (1611.36, 1614.06)  ``FILLER_322_2536/VDD``
est     VSS   4.075      Metal1  (2186.64, 1852.59)  ``clkbuf_6_63__f_core_clk_tap_regs/VSS``
est     VSS   4.075      Metal1  (2186.64, 1851.81)  ``clkbuf_5_31_0_core_clk_tap_regs/VSS``
est     VSS   4.058      Metal1  (2179.92, 1852.2)   ``antenna_sram_1905/VSS``
======  ====  =========  ======  ==================  ============================================

Supply EM (r49, commit 745426c)
-------------------------------

From the printed output of ``scripts/check_em.py`` (it saves only the supply shapes it dumps): every VDD and VSS segment's current from the ir check, at the check's margin, against its derated share of the LEF limit. Shares are of that derated limit.

======  ===  =============  ============  ==============  ===============
Window  Net  Wire segments  Via segments  Over the limit  Largest current
======  ===  =============  ============  ==============  ===============
fft     VDD  374,590        35,669        0               9.615 mA
fft     VSS  358,668        36,309        0               11.94 mA
est     VDD  374,590        35,669        0               11.26 mA
est     VSS  358,668        36,309        0               12.45 mA
======  ===  =============  ============  ==============  ===============

Worst share of the derated limit per layer; on the cut layers every element is a via array:

=========  ==========  =======  =======  =======  =======
Layer      Elements    fft VDD  fft VSS  est VDD  est VSS
=========  ==========  =======  =======  =======  =======
Metal1     wires       54%      40%      43%      35%
Via1       via arrays  6%       5%       5%       4%
Via2       via arrays  6%       5%       5%       4%
Via3       via arrays  6%       5%       5%       4%
Metal4     wires       13%      23%      13%      15%
Via4       via arrays  6%       5%       5%       4%
Metal5     wires       9%       21%      10%      20%
TopVia1    via arrays  12%      20%      16%      26%
TopMetal1  wires       8%       15%      9%       17%
TopVia2    via arrays  6%       11%      6%       12%
TopMetal2  wires       13%      17%      16%      17%
=========  ==========  =======  =======  =======  =======

Worst printed element per class:

==============  ======  ===  =====  =========  ========================================
Class           Window  Net  Share  Layer      Where (um)
==============  ======  ===  =====  =========  ========================================
pad connection  est     VSS  17.4%  TopMetal2  (2210.52, 1229.88) to (2222.64, 1224)
rail            fft     VDD  47.8%  Metal1     (696.89, 669.06) to (697.15, 669.06)
ring            est     VSS  12.2%  TopMetal1  (2210.52, 1229.88) to (2210.52, 1240.18)
strap           est     VSS  16.7%  Metal5     (1109.15, 2166.06) to (1117.16, 2166.06)
via array       est     VSS  26.3%  TopVia1    (1117.16, 2166.06)
via landing     fft     VDD  54.5%  Metal1     (841.22, 994.14) to (841.48, 994.14)
==============  ======  ===  =====  =========  ========================================

The worst segments it printed, window by window, and its verdict::

    fft VDD   54.5%  via landing on Metal1 at (841.22, 994.14) to (841.48, 994.14), 0.07669 mA in 0.44 um, 0.218 mA/um at 1.25 times, allowed 0.4 mA/um
    fft VDD   47.8%  rail on Metal1 at (696.89, 669.06) to (697.15, 669.06), 0.06731 mA in 0.44 um, 0.191 mA/um at 1.25 times, allowed 0.4 mA/um
    fft VDD   47.8%  rail on Metal1 at (697.15, 669.06) to (698.895, 669.06), 0.06731 mA in 0.44 um, 0.191 mA/um at 1.25 times, allowed 0.4 mA/um
    fft VDD   44.8%  via landing on Metal1 at (642.16, 669.06) to (647.535, 669.06), 0.06312 mA in 0.44 um, 0.179 mA/um at 1.25 times, allowed 0.4 mA/um
    fft VDD   44.1%  rail on Metal1 at (794.4, 994.14) to (796.8, 994.14), 0.06206 mA in 0.44 um, 0.176 mA/um at 1.25 times, allowed 0.4 mA/um
    fft VSS   40.4%  via landing on Metal1 at (716.75, 604.8) to (718.455, 604.8), 0.05691 mA in 0.44 um, 0.162 mA/um at 1.25 times, allowed 0.4 mA/um
    fft VSS   37.1%  rail on Metal1 at (635.45, 763.56) to (635.71, 763.56), 0.05227 mA in 0.44 um, 0.148 mA/um at 1.25 times, allowed 0.4 mA/um
    fft VSS   37.1%  rail on Metal1 at (635.71, 763.56) to (639.21, 763.56), 0.05227 mA in 0.44 um, 0.148 mA/um at 1.25 times, allowed 0.4 mA/um
    fft VSS   37.1%  rail on Metal1 at (639.47, 763.56) to (640.695, 763.56), 0.05227 mA in 0.44 um, 0.148 mA/um at 1.25 times, allowed 0.4 mA/um
    fft VSS   36.8%  rail on Metal1 at (1516.22, 1610.28) to (1516.48, 1610.28), 0.0518 mA in 0.44 um, 0.147 mA/um at 1.25 times, allowed 0.4 mA/um
    est VDD   42.7%  via landing on Metal1 at (841.22, 994.14) to (841.48, 994.14), 0.06012 mA in 0.44 um, 0.171 mA/um at 1.25 times, allowed 0.4 mA/um
    est VDD   37.7%  rail on Metal1 at (1293.62, 1190.7) to (1293.88, 1190.7), 0.05308 mA in 0.44 um, 0.151 mA/um at 1.25 times, allowed 0.4 mA/um
    est VDD   37.7%  rail on Metal1 at (1293.88, 1190.7) to (1293.97, 1190.7), 0.05308 mA in 0.44 um, 0.151 mA/um at 1.25 times, allowed 0.4 mA/um
    est VDD   35.1%  via landing on Metal1 at (642.04, 1477.98) to (642.3, 1477.98), 0.04945 mA in 0.44 um, 0.14 mA/um at 1.25 times, allowed 0.4 mA/um
    est VDD   35.1%  via landing on Metal1 at (642.3, 1477.98) to (643.695, 1477.98), 0.04945 mA in 0.44 um, 0.14 mA/um at 1.25 times, allowed 0.4 mA/um
    est VSS   35.1%  rail on Metal1 at (1433.21, 1610.28) to (1433.47, 1610.28), 0.04945 mA in 0.44 um, 0.14 mA/um at 1.25 times, allowed 0.4 mA/um
    est VSS   35.1%  rail on Metal1 at (1433.47, 1610.28) to (1434.5, 1610.28), 0.04945 mA in 0.44 um, 0.14 mA/um at 1.25 times, allowed 0.4 mA/um
    est VSS   34.7%  rail on Metal1 at (1516.22, 1610.28) to (1516.48, 1610.28), 0.0489 mA in 0.44 um, 0.139 mA/um at 1.25 times, allowed 0.4 mA/um
    est VSS   34.7%  rail on Metal1 at (1267.3, 1194.48) to (1267.96, 1194.48), 0.04884 mA in 0.44 um, 0.139 mA/um at 1.25 times, allowed 0.4 mA/um
    est VSS   34.5%  rail on Metal1 at (1271.16, 1194.84) to (1271.31, 1194.48), 0.04862 mA in 0.44 um, 0.138 mA/um at 1.25 times, allowed 0.4 mA/um
    PASS: every supply segment stays under 40% of the LEF limit at 1.25 times the current of the fft and est windows

Clock insertion and trunk width (r49, commit 745426c)
-----------------------------------------------------

Insertion of ``core_clk`` from ``pad_core_clk/pad`` (its own arrival 0.297 ns) to 6,811 register and 9 SRAM clock pins, slow corner, parasitics from build/signoff/full/parasitics/slow_1p08V_125C.spef; 6,820 pins measured, 0 unreached, 0 SRAM clock pins off core_clk, 0 registers on no clock, 152 spare flops with tied clock pins set apart. From ``clock_insertion/insertion.log``:

=========  ======  =========================================================
Insertion  ns      Pin
=========  ======  =========================================================
earliest   2.1586  ``u_core.fft_a0.u_macro/A_CLK``
latest     2.6766  ``u_core.u_fft.u_butterfly.bottom_re[7]$_DFF_P_/CLK``
limit      3.5000  printed by check_clock_insertion
worst 1    2.6766  ``u_core.u_fft.u_butterfly.bottom_re[7]$_DFF_P_/CLK``
worst 2    2.6764  ``u_core.u_fft.u_butterfly.top_delay[3][2]$_DFF_P_/CLK``
worst 3    2.6764  ``u_core.u_fft.u_butterfly.top_re[3]$_DFF_P_/CLK``
worst 4    2.6764  ``u_core.u_fft.u_butterfly.bottom_re[6]$_DFF_P_/CLK``
worst 5    2.6761  ``u_core.u_fft.u_butterfly.top_delay[1][10]$_DFF_P_/CLK``
=========  ======  =========================================================

check_clock_insertion printed::

    insertion from 2.159 ns to 2.677 ns against at most 3.500 ns
    PASS: every core_clk register and SRAM clock pin is reached within 2.677 ns

Trunk of ``core_clk``: 7 of 567 clock tree nets carry the rule ``core_clk_trunk``; 0 unruled, 0 detached, 0 unrouted. From ``trunk_width/trunk.log``, measured as check_trunk_width.py does: **25 of 25 judged segments** (25 in all) are at least 2 times their layer's minimum width.

======  ====================  ========  ======  ==========================================  ==================================================  =========
Layer   Width / spacing       At width  Length  Narrowest                                   Closest other net                                   Too close
======  ====================  ========  ======  ==========================================  ==================================================  =========
Metal3  0.4 / 0.42 (min 0.2)  17 / 17   101.9   0.4, ``core_clk_in`` at (1291.78, 2263.8)   0.55, ``core_clk_trunk1_net`` at (1294.84, 2004.9)  0
Metal4  0.4 / 0.42 (min 0.2)  8 / 8     982.9   0.4, ``core_clk_in`` at (1294.84, 2182.97)  0.55, ``core_clk_trunk1_net`` at (1294.84, 2004.9)  0
======  ====================  ========  ======  ==========================================  ==================================================  =========

Widths, spacings, lengths and gaps in um; at width is segments at the factor over those judged; too close counts pairs of a trunk segment and another net's wire under the rule's spacing.

check_trunk_width printed::

    judged 25 segments against 15303 nearby wires of 74128 other nets; trunk length Metal3 101.9 um, Metal4 982.9 um
    PASS: every trunk segment is at least 2 times its layer's minimum width and keeps the rule's spacing

Scan hold (r49, commit 745426c)
-------------------------------

Hold slack in shift mode on the sign-off extraction, from ``reports/scan_hold_<corner>.csv``: each chain's first flop from its scan-in port, and its scan-out port (ns).

=====  ========  ================  ===================================================================  ========  ========  =================  =========  =========
Chain  Clock     Scan-in           First flop                                                           In, fast  In, slow  Scan-out           Out, fast  Out, slow
=====  ========  ================  ===================================================================  ========  ========  =================  =========  =========
0      core_clk  ``afe_data[1]``   ``u_core.ibuf0.rdata[0]$_DFFE_PP_``                                  0.253     1.096     ``host_dout[0]``   2.913      7.416
1      core_clk  ``afe_data[2]``   ``u_core.u_fft.u_butterfly.top_delay[0][17]$_DFF_P_``                0.246     1.074     ``host_dout[1]``   2.790      7.085
2      core_clk  ``afe_data[3]``   ``u_core.u_fft.ibuf1_addr[0]$_DFF_P_``                               0.258     1.152     ``host_dout[2]``   2.769      7.031
3      core_clk  ``afe_data[4]``   ``u_core.u_fft.p10_out_data[4]$_DFF_P_``                             0.188     0.797     ``host_dout[3]``   2.809      7.181
4      core_clk  ``afe_data[5]``   ``u_core.u_fft.p10_out_data[19]$_DFF_P_``                            0.243     0.968     ``host_dout[4]``   2.879      7.405
5      core_clk  ``afe_data[6]``   ``u_core.u_estimator.u_products.third_b[15]$_DFF_P_``                0.101     0.635     ``host_dout[5]``   2.764      7.044
6      core_clk  ``afe_data[7]``   ``u_core.u_estimator.u_products.u_second.partial_low[12]$_DFF_P_``   0.244     0.892     ``host_dout[6]``   2.790      7.132
7      core_clk  ``afe_data[8]``   ``u_core.u_estimator.u_products.second_a[6]$_DFF_P_``                0.209     0.793     ``host_dout[7]``   2.803      7.139
8      core_clk  ``afe_data[9]``   ``u_core.u_estimator.u_products.u_second.partial_high[24]$_DFF_P_``  0.141     0.571     ``host_dout[8]``   2.800      7.118
9      core_clk  ``afe_data[10]``  ``u_core.u_estimator.u_products.first_b[3]$_DFF_P_``                 0.205     0.769     ``host_dout[9]``   2.811      7.157
10     core_clk  ``afe_data[11]``  ``u_core.u_sample_fifo.rd_ptr_gray[4]$_DFF_PN0_``                    0.129     0.652     ``host_dout[11]``  2.896      7.520
11     core_clk  ``host_din[1]``   ``u_core.u_estimator.u_accumulate.u_delay.stages[0][100]$_DFF_P_``   0.040     0.380     ``host_dout[12]``  2.972      7.745
12     core_clk  ``host_din[2]``   ``u_core.u_estimator.u_accumulate.u_delay.stages[0][4]$_DFF_P_``     0.339     1.274     ``host_dout[13]``  2.901      7.389
13     core_clk  ``host_din[3]``   ``u_core.u_estimator.chan_est_wdata[2]$_DFFE_PP_``                   0.240     1.019     ``host_dout[15]``  2.884      7.423
14     afe_clk   ``afe_data[0]``   ``u_core.u_afe_capture.data_in[2]$_DFF_PN0_``                        0.182     0.542     ``host_dout[10]``  2.421      6.485
15     host_clk  ``host_din[0]``   ``u_core.u_tx_host_reset.stage1$_DFF_PN0_``                          0.573     1.768     ``host_dout[14]``  2.334      6.064
=====  ========  ================  ===================================================================  ========  ========  =================  =========  =========

===============  ================  ============================================================================  ==============  ===========================
Corner           Worst first flop  Where                                                                         Worst scan-out  Where
===============  ================  ============================================================================  ==============  ===========================
fast_1p32V_m40C  0.040             chain 11, ``u_core.u_estimator.u_accumulate.u_delay.stages[0][100]$_DFF_P_``  2.334           chain 15, ``host_dout[14]``
slow_1p08V_125C  0.380             chain 11, ``u_core.u_estimator.u_accumulate.u_delay.stages[0][100]$_DFF_P_``  6.064           chain 15, ``host_dout[14]``
===============  ================  ============================================================================  ==============  ===========================

report_scan_hold.tcl printed::

    scan hold: worst 0.040 ns at fast_1p32V_m40C on the sign-off extraction
    scan hold: worst 0.380 ns at slow_1p08V_125C on the sign-off extraction
