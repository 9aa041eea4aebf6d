Report excerpts of r39 (commit cfffdc3)
=======================================

Short excerpts of r39's sign-off for the release record: the whole run (FFT power window) and the power and IR run over the estimator window, the project's own checks and the scan hold reports. Written by ``scripts/report_excerpts.py`` from:

- full run ``build/signoff/full``, est run ``build/signoff/est``
- own checks ``build/own``, flow ``build/flow``
- printed output ``build/printed.log``

Verdicts (r39, commit cfffdc3)
------------------------------

====  ==========================================  =======  =======  ======================  ===============================================================
Run   Window                                      Verdict  Release  Checks                  Headline figures
====  ==========================================  =======  =======  ======================  ===============================================================
full  FFT window, inside FFT passes 2 to 10       OPEN     no       30 pass, 1 open, 3 n/a  setup +0.140 ns, hold +0.014 ns, power 107.7 mW, IR drop 0.460%
est   estimator window, around an estimator pass  PARTIAL  no       2 pass, 32 not run      power 87.8 mW, IR drop 0.458%
====  ==========================================  =======  =======  ======================  ===============================================================

Printed by the sign-off command::

    SIGNOFF OPEN prx_chip (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults
    SIGNOFF PARTIAL prx_chip (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Checks of the full run that did not pass, item by item::

    routing/top_layer fail: 50 nets above Metal5: afe_clk on TopMetal2 at 105.000 1657.000 um, afe_data[0] on TopMetal2 at 105.000 1171.000 um, afe_data[10] on TopMetal2 at 105.000 2062.000 um, afe_data[11] on TopMetal2 at 105.000 2143.000 um, afe_data[1] on TopMetal2 at 105.000 1252.000 um and 45 more (pending: tool: the nets named are the 50 pad nets, whose only shapes above Metal5 are the bond pads' TopMetal2 connections placed with the pad ring; the sign-off run's own figures for signal wiring, wire_length_TopMetal1_um and wire_length_TopMetal2_um, are 0 um in r12, r17, r22, r23, r27, r31, r32, r33 and r35, which stand in for this item; tried again with signoff 1.6d on r17's layout, in r22, in r23, in r27, in r31, in r32, in r33 and in r35, it named the same 50 nets at their bond pads)

Every check of the est run that ran passed or does not apply.

Worst setup and hold paths (r39, commit cfffdc3)
------------------------------------------------

The worst path of each ``setup.rpt`` and ``hold.rpt`` of the full run, checked against report.json's slack figures. Slack in ns.

=======  ===============  =====  ========  ========  =======================================================  ================================================
Mode     Corner           Check  Slack     Group     Startpoint                                               Endpoint
=======  ===============  =====  ========  ========  =======================================================  ================================================
func     slow_1p08V_125C  setup  +0.1401   core_clk  ``u_core.u_estimator.product_add$_DFF_PN0_``             ``u_core.u_estimator.u_pass.y_re_d[12]$_DFF_P_``
func     slow_1p08V_125C  hold   +0.0552   core_clk  ``u_core.u_fft.write_data0[31]$_DFF_P_``                 ``u_core.fft_a0.u_macro``
func     fast_1p32V_m40C  setup  +5.0047   core_clk  ``u_core.u_estimator.product_add$_DFF_PN0_``             ``u_core.u_estimator.u_pass.y_re_d[12]$_DFF_P_``
func     fast_1p32V_m40C  hold   +0.0141   core_clk  ``u_core.u_estimator.slot_snr_wdata[57]$_SDFFCE_PN0P_``  ``u_core.slot_snr.u_macro``
shift    slow_1p08V_125C  setup  +18.4211  core_clk  ``u_core.u_estimator.tone_map_wdata[43]$_DFFE_PP_``      ``host_dout[12]``
shift    slow_1p08V_125C  hold   +0.0552   core_clk  ``u_core.u_fft.write_data0[31]$_DFF_P_``                 ``u_core.fft_a0.u_macro``
shift    fast_1p32V_m40C  setup  +24.2041  core_clk  ``u_core.u_estimator.tone_map_wdata[43]$_DFFE_PP_``      ``host_dout[12]``
shift    fast_1p32V_m40C  hold   +0.0141   core_clk  ``u_core.u_estimator.slot_snr_wdata[57]$_SDFFCE_PN0P_``  ``u_core.slot_snr.u_macro``
capture  slow_1p08V_125C  setup  +0.1401   core_clk  ``u_core.u_estimator.product_add$_DFF_PN0_``             ``u_core.u_estimator.u_pass.y_re_d[12]$_DFF_P_``
capture  slow_1p08V_125C  hold   +0.0552   core_clk  ``u_core.u_fft.write_data0[31]$_DFF_P_``                 ``u_core.fft_a0.u_macro``
capture  fast_1p32V_m40C  setup  +5.0047   core_clk  ``u_core.u_estimator.product_add$_DFF_PN0_``             ``u_core.u_estimator.u_pass.y_re_d[12]$_DFF_P_``
capture  fast_1p32V_m40C  hold   +0.0141   core_clk  ``u_core.u_estimator.slot_snr_wdata[57]$_SDFFCE_PN0P_``  ``u_core.slot_snr.u_macro``
=======  ===============  =====  ========  ========  =======================================================  ================================================

func setup at slow_1p08V_125C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    Startpoint: u_core.u_estimator.product_add$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_core.u_estimator.u_pass.y_re_d[12]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                                     (22 clock network pins left out, the last at 3.0066)
                        0.0379    0.0025    3.0091 ^ u_core.u_estimator.product_add$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2   20.0600    0.1516    0.4030    3.4121 ^ u_core.u_estimator.product_add$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         8   58.1235    0.1936    0.2991    3.7112 ^ fanout23390/X (sg13g2_buf_2)
         4   27.6287    0.1841    0.2908    4.0020 ^ place15451/X (sg13g2_buf_1)
         1   12.6922    0.1044    0.1519    4.1540 v _075320_/Y (sg13g2_inv_1)
                                                     (28 pins left out)
         1   49.9282    0.1952    0.2644    9.2349 ^ _078187_/Y (sg13g2_nand2_2)
         8   36.5690    0.0848    0.2664    9.5013 ^ place11586/X (sg13g2_buf_4)
         8   31.7887    0.2092    0.2634    9.7647 ^ place11585/X (sg13g2_buf_1)
         5   22.2329    0.1692    0.2235    9.9882 v _078202_/Y (sg13g2_inv_1)
         1    6.4332    0.1819    0.1841   10.1723 ^ _078203_/Y (sg13g2_a21oi_1)
                        0.1819    0.0002   10.1725 ^ u_core.u_estimator.u_pass.y_re_d[12]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           10.1725   data arrival time

                                  8.3330    8.3330   clock core_clk (rise edge)
                                  0.0000    8.3330   clock source latency
                                                     (18 clock network pins left out, the last at 10.7700)
                        0.0357    0.0029   10.7729 ^ u_core.u_estimator.u_pass.y_re_d[12]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500   10.5229   clock uncertainty
                                  0.1605   10.6834   clock reconvergence pessimism
                                 -0.3707   10.3127   library setup time
                                           10.3127   data required time
                                            0.1401   slack (MET)

func hold at fast_1p32V_m40C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    Startpoint: u_core.u_estimator.slot_snr_wdata[57]$_SDFFCE_PN0P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_core.slot_snr.u_macro
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                                     (22 clock network pins left out, the last at 1.1717)
                        0.0163    0.0012    1.1728 ^ u_core.u_estimator.slot_snr_wdata[57]$_SDFFCE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         3   21.9414    0.0697    0.1548    1.3276 ^ u_core.u_estimator.slot_snr_wdata[57]$_SDFFCE_PN0P_/Q (sg13g2_sdfrbpq_1)
         1    7.0288    0.0319    0.2637    1.5913 ^ hold23849/X (sg13g2_dlygate4sd3_1)
         6   98.9075    0.0696    0.0879    1.6792 ^ place15414/X (sg13g2_buf_4)
                        0.1106    0.0212    1.7004 ^ u_core.slot_snr.u_macro/A_DIN[27] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                            1.7004   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
                                                     (20 clock network pins left out, the last at 1.3743)
                        0.0229    0.0005    1.3748 ^ u_core.slot_snr.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                  0.0500    1.4248   clock uncertainty
                                 -0.0653    1.3595   clock reconvergence pessimism
                                  0.3269    1.6864   library hold time
                                            1.6864   data required time
                                            0.0141   slack (MET)

Slew, capacitance and fanout (r39, commit cfffdc3)
--------------------------------------------------

Pins over as judged by the sign-off (report.json) and rows listed as violators by the STA reports (``max_slew.rpt``, ``max_capacitance.rpt``, ``max_fanout.rpt``), for func / shift / capture. The worst pin is the STA report's, over the three modes.

===========  ===============  ==============  ==============  =============================================================================================
Check        Corner           Over, sign-off  Violators, STA  Worst pin in the STA reports
===========  ===============  ==============  ==============  =============================================================================================
slew         slow_1p08V_125C  0 / 0 / 0       25 / 25 / 25    ``pad_afe_gain3/pad`` 3.74869 ns against 1.2, slack -2.54869 (violated, func)
slew         typ_1p20V_25C    0 / 0 / 0       25 / 25 / 25    ``pad_afe_gain3/pad`` 2.44613 ns against 1.2, slack -1.24613 (violated, func)
slew         fast_1p32V_m40C  0 / 0 / 0       25 / 25 / 25    ``pad_afe_gain3/pad`` 1.7306 ns against 1.2, slack -0.530598 (violated, func)
capacitance  slow_1p08V_125C  0 / 0 / 0       25 / 25 / 25    ``pad_afe_gain0/pad`` 10000 fF against 2095.28, slack -7904.72 (violated, func)
capacitance  typ_1p20V_25C    0 / 0 / 0       25 / 25 / 25    ``pad_afe_gain0/pad`` 10000 fF against 4213.05, slack -5786.95 (violated, func)
capacitance  fast_1p32V_m40C  0 / 0 / 0       25 / 25 / 25    ``pad_afe_gain0/pad`` 10000 fF against 6495.52, slack -3504.48 (violated, func)
fanout       slow_1p08V_125C  0 / 0 / 0       2 / 2 / 2       ``u_core.u_registers.training_log2[0]$_DFFE_PN0P_/Q`` 10 against 8, slack -2 (violated, func)
fanout       typ_1p20V_25C    0 / 0 / 0       2 / 2 / 2       ``u_core.u_registers.training_log2[0]$_DFFE_PN0P_/Q`` 10 against 8, slack -2 (violated, func)
fanout       fast_1p32V_m40C  0 / 0 / 0       2 / 2 / 2       ``u_core.u_registers.training_log2[0]$_DFFE_PN0P_/Q`` 10 against 8, slack -2 (violated, func)
===========  ===============  ==============  ==============  =============================================================================================

The sign-off's judged worst in func mode, and its notes on what it leaves out::

    slew/func/slow_1p08V_125C pass: 0 pins over; worst
    slew/func/typ_1p20V_25C pass: 0 pins over; worst
    slew/func/fast_1p32V_m40C pass: 0 pins over; worst
    capacitance/func/slow_1p08V_125C pass: 0 pins over; worst pad_afe_gain0/pad 1e+04 fF (at most 1.5e+04), pad_afe_gain1/pad 1e+04 fF (at most 1.5e+04)
    capacitance/func/typ_1p20V_25C pass: 0 pins over; worst pad_afe_gain0/pad 1e+04 fF (at most 1.5e+04), pad_afe_gain1/pad 1e+04 fF (at most 1.5e+04)
    capacitance/func/fast_1p32V_m40C pass: 0 pins over; worst pad_afe_gain0/pad 1e+04 fF (at most 1.5e+04), pad_afe_gain1/pad 1e+04 fF (at most 1.5e+04)
    fanout/func/slow_1p08V_125C pass: 0 pins over; worst u_core.u_registers.training_log2[0]$_DFFE_PN0P_/Q 8 (at most 8), u_core.u_host_tx.u_out_fifo.rd_ptr_bin[3]$_DFF_PN0_/Q 8 (at most 8)
    fanout/func/typ_1p20V_25C pass: 0 pins over; worst u_core.u_registers.training_log2[0]$_DFFE_PN0P_/Q 8 (at most 8), u_core.u_host_tx.u_out_fifo.rd_ptr_bin[3]$_DFF_PN0_/Q 8 (at most 8)
    fanout/func/fast_1p32V_m40C pass: 0 pins over; worst u_core.u_registers.training_log2[0]$_DFFE_PN0P_/Q 8 (at most 8), u_core.u_host_tx.u_out_fifo.rd_ptr_bin[3]$_DFF_PN0_/Q 8 (at most 8)
    note: 25 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged
    note: antenna diodes count as capacitance, and not as fanout

IR drop (r39, commit cfffdc3)
-----------------------------

Static IR drop of the core rails, full run over the FFT window, inside FFT passes 2 to 10, est run over the estimator window, around an estimator pass: the sign-off's judged item, and the solver's worst and average drop from ``ir/<rail>.log``.

========================  ====  ==================================================================================================  ==============  ============
Window                    Rail  Sign-off item                                                                                       Worst drop      Average drop
========================  ====  ==================================================================================================  ==============  ============
fft, 867736 to 877736 ns  VDD   pass: ``0.41475 % (at most 1.6), 4.98 mV at clkload206 (1013.52, 994.647)``                         4.98 mV, 0.41%  3.75 mV
fft, 867736 to 877736 ns  VSS   pass: ``0.45967 % (at most 1.6), 5.52 mV at clkbuf_7_22__f_core_clk_tap_regs (1089.36, 990.749)``   5.52 mV, 0.46%  4.47 mV
est, 902575 to 912575 ns  VDD   pass: ``0.38742 % (at most 1.6), 4.65 mV at clkbuf_7_123__f_core_clk_tap_regs (1877.04, 1613.55)``  4.65 mV, 0.39%  3.42 mV
est, 902575 to 912575 ns  VSS   pass: ``0.45825 % (at most 1.6), 5.5 mV at clkload271 (1884.46, 1609.99)``                          5.50 mV, 0.46%  4.08 mV
========================  ====  ==================================================================================================  ==============  ============

The 3 worst points of each rail, from ``ir/<rail>.voltage.csv`` (um):

======  ====  =========  ======  ==================  =========================================
Window  Rail  Drop (mV)  Layer   Point               Instance/terminal
======  ====  =========  ======  ==================  =========================================
fft     VDD   4.977      Metal1  (1013.52, 994.647)  ``clkload206/VDD``
fft     VDD   4.977      Metal1  (1013.52, 993.632)  ``clkbuf_7_21__f_core_clk_tap_regs/VDD``
fft     VDD   4.967      Metal1  (1023.36, 994.14)   ``FILLER_159_1311/VDD``
fft     VSS   5.516      Metal1  (1089.36, 990.749)  ``clkbuf_7_22__f_core_clk_tap_regs/VSS``
fft     VSS   5.511      Metal1  (1082.06, 990.636)  ``_086897_/VSS``
fft     VSS   5.503      Metal1  (1078.92, 990.737)  ``clock_leaf_6523462/VSS``
est     VDD   4.649      Metal1  (1877.04, 1613.55)  ``clkbuf_7_123__f_core_clk_tap_regs/VDD``
est     VDD   4.645      Metal1  (1889.04, 1613.55)  ``clkbuf_7_122__f_core_clk_tap_regs/VDD``
est     VDD   4.638      Metal1  (1869.12, 1614.06)  ``FILLER_322_3076/VDD``
est     VSS   5.499      Metal1  (1886.4, 1610.28)   ``FILLER_321_3112/VSS``
est     VSS   5.499      Metal1  (1887.12, 1610.28)  ``FILLER_321_3114/VSS``
est     VSS   5.499      Metal1  (1884.46, 1609.99)  ``clkload271/VSS``
======  ====  =========  ======  ==================  =========================================

Supply EM (r39, commit cfffdc3)
-------------------------------

From the printed output of ``scripts/check_em.py`` (it saves only the supply shapes it dumps): every VDD and VSS segment's current from the ir check, at the check's margin, against its derated share of the LEF limit. Shares are of that derated limit.

======  ===  =============  ============  ==============  ===============
Window  Net  Wire segments  Via segments  Over the limit  Largest current
======  ===  =============  ============  ==============  ===============
fft     VDD  390,684        36,721        0               14.93 mA
fft     VSS  375,324        37,104        0               18.32 mA
est     VDD  390,684        36,721        0               14.76 mA
est     VSS  375,324        37,104        0               16.98 mA
======  ===  =============  ============  ==============  ===============

Worst share of the derated limit per layer; on the cut layers every element is a via array:

=========  ==========  =======  =======  =======  =======
Layer      Elements    fft VDD  fft VSS  est VDD  est VSS
=========  ==========  =======  =======  =======  =======
Metal1     wires       66%      54%      58%      55%
Via1       via arrays  6%       6%       5%       6%
Via2       via arrays  6%       6%       5%       6%
Via3       via arrays  6%       6%       5%       6%
Metal4     wires       18%      30%      14%      20%
Via4       via arrays  6%       6%       5%       6%
Metal5     wires       13%      29%      13%      27%
TopVia1    via arrays  17%      29%      20%      35%
TopMetal1  wires       13%      21%      13%      23%
TopVia2    via arrays  10%      16%      9%       16%
TopMetal2  wires       21%      26%      21%      24%
=========  ==========  =======  =======  =======  =======

Worst printed element per class:

==============  ======  ===  =====  =========  ========================================
Class           Window  Net  Share  Layer      Where (um)
==============  ======  ===  =====  =========  ========================================
pad connection  fft     VSS  25.6%  TopMetal2  (2210.52, 1229.88) to (2222.64, 1224)
rail            fft     VDD  63.3%  Metal1     (846.96, 994.14) to (847.22, 994.14)
ring            fft     VSS  16.7%  TopMetal1  (2210.52, 1229.88) to (2210.52, 1240.18)
strap           est     VSS  22.1%  Metal5     (1109.15, 2166.06) to (1117.16, 2166.06)
via array       est     VSS  34.7%  TopVia1    (1117.16, 2166.06)
via landing     fft     VDD  66.3%  Metal1     (842.64, 994.14) to (842.9, 994.14)
==============  ======  ===  =====  =========  ========================================

The worst segments it printed, window by window, and its verdict::

    fft VDD   66.3%  via landing on Metal1 at (842.64, 994.14) to (842.9, 994.14), 0.0934 mA in 0.44 um, 0.265 mA/um at 1.25 times, allowed 0.4 mA/um
    fft VDD   66.3%  via landing on Metal1 at (842.9, 994.14) to (843.69, 994.14), 0.0934 mA in 0.44 um, 0.265 mA/um at 1.25 times, allowed 0.4 mA/um
    fft VDD   63.3%  rail on Metal1 at (846.96, 994.14) to (847.22, 994.14), 0.08917 mA in 0.44 um, 0.253 mA/um at 1.25 times, allowed 0.4 mA/um
    fft VDD   63.3%  rail on Metal1 at (847.22, 994.14) to (848.01, 994.14), 0.08917 mA in 0.44 um, 0.253 mA/um at 1.25 times, allowed 0.4 mA/um
    fft VDD   62.7%  rail on Metal1 at (2038.04, 1228.5) to (2038.3, 1228.5), 0.08828 mA in 0.44 um, 0.251 mA/um at 1.25 times, allowed 0.4 mA/um
    fft VSS   53.9%  rail on Metal1 at (1867.16, 1610.28) to (1869.93, 1610.28), 0.07596 mA in 0.44 um, 0.216 mA/um at 1.25 times, allowed 0.4 mA/um
    fft VSS   53.7%  rail on Metal1 at (1870.19, 1610.28) to (1871.3, 1610.28), 0.07566 mA in 0.44 um, 0.215 mA/um at 1.25 times, allowed 0.4 mA/um
    fft VSS   50.9%  rail on Metal1 at (837.53, 1602.72) to (837.79, 1602.72), 0.07163 mA in 0.44 um, 0.203 mA/um at 1.25 times, allowed 0.4 mA/um
    fft VSS   50.9%  rail on Metal1 at (837.79, 1602.72) to (838.935, 1602.72), 0.07163 mA in 0.44 um, 0.203 mA/um at 1.25 times, allowed 0.4 mA/um
    fft VSS   50.8%  via landing on Metal1 at (2066.36, 1202.04) to (2066.62, 1202.04), 0.07147 mA in 0.44 um, 0.203 mA/um at 1.25 times, allowed 0.4 mA/um
    est VDD   58.4%  rail on Metal1 at (2038.04, 1228.5) to (2038.3, 1228.5), 0.08221 mA in 0.44 um, 0.234 mA/um at 1.25 times, allowed 0.4 mA/um
    est VDD   58.4%  rail on Metal1 at (2038.3, 1228.5) to (2038.4, 1228.5), 0.08221 mA in 0.44 um, 0.234 mA/um at 1.25 times, allowed 0.4 mA/um
    est VDD   42.9%  rail on Metal1 at (1299.16, 1992.06) to (1299.42, 1992.06), 0.06039 mA in 0.44 um, 0.172 mA/um at 1.25 times, allowed 0.4 mA/um
    est VDD   42.9%  rail on Metal1 at (1301.18, 1992.06) to (1301.44, 1992.06), 0.06039 mA in 0.44 um, 0.172 mA/um at 1.25 times, allowed 0.4 mA/um
    est VDD   42.9%  rail on Metal1 at (1301.44, 1992.06) to (1301.78, 1992.06), 0.06039 mA in 0.44 um, 0.172 mA/um at 1.25 times, allowed 0.4 mA/um
    est VSS   55.2%  rail on Metal1 at (779.45, 1602.72) to (779.71, 1602.72), 0.07771 mA in 0.44 um, 0.221 mA/um at 1.25 times, allowed 0.4 mA/um
    est VSS   55.2%  rail on Metal1 at (779.71, 1602.72) to (780.26, 1602.72), 0.07771 mA in 0.44 um, 0.221 mA/um at 1.25 times, allowed 0.4 mA/um
    est VSS   54.2%  rail on Metal1 at (1867.16, 1610.28) to (1869.93, 1610.28), 0.07629 mA in 0.44 um, 0.217 mA/um at 1.25 times, allowed 0.4 mA/um
    est VSS   54.0%  rail on Metal1 at (1870.19, 1610.28) to (1871.3, 1610.28), 0.07598 mA in 0.44 um, 0.216 mA/um at 1.25 times, allowed 0.4 mA/um
    est VSS   49.8%  rail on Metal1 at (2059.64, 1610.28) to (2059.9, 1610.28), 0.07013 mA in 0.44 um, 0.199 mA/um at 1.25 times, allowed 0.4 mA/um
    PASS: every supply segment stays under 40% of the LEF limit at 1.25 times the current of the fft and est windows

Clock insertion and trunk width (r39, commit cfffdc3)
-----------------------------------------------------

Insertion of ``core_clk`` from ``pad_core_clk/pad`` (its own arrival 0.297 ns) to 6,741 register and 9 SRAM clock pins, slow corner, parasitics from build/signoff/full/parasitics/slow_1p08V_125C.spef; 6,750 pins measured, 0 unreached, 0 SRAM clock pins off core_clk, 0 registers on no clock, 147 spare flops with tied clock pins set apart. From ``clock_insertion/insertion.log``:

=========  ======  ==================================================
Insertion  ns      Pin
=========  ======  ==================================================
earliest   2.4177  ``u_core.u_estimator.u_pass.active_d$_DFF_P_/CLK``
latest     2.9152  ``u_core.u_fft.fft_a1_addr[4]$_DFF_P_/CLK``
limit      3.5000  printed by check_clock_insertion
worst 1    2.9152  ``u_core.u_fft.fft_a1_addr[4]$_DFF_P_/CLK``
worst 2    2.8869  ``u_core.slot_snr.rdata[44]$_DFFE_PP_/CLK``
worst 3    2.8868  ``u_core.slot_snr.rdata[33]$_DFFE_PP_/CLK``
worst 4    2.8754  ``u_core.u_fft.fft_a1_en$_DFF_PN0_/CLK``
worst 5    2.8699  ``u_core.fft_b0.rdata[30]$_DFFE_PP_/CLK``
=========  ======  ==================================================

check_clock_insertion printed::

    insertion from 2.418 ns to 2.915 ns against at most 3.500 ns
    PASS: every core_clk register and SRAM clock pin is reached within 2.915 ns

Trunk of ``core_clk``: 10 of 1,057 clock tree nets carry the rule ``core_clk_trunk``; 0 unruled, 0 detached, 0 unrouted. From ``trunk_width/trunk.log``, measured as check_trunk_width.py does: **34 of 34 judged segments** (34 in all) are at least 2 times their layer's minimum width.

======  ====================  ========  ======  ==========================================  ================================================================  =========
Layer   Width / spacing       At width  Length  Narrowest                                   Closest other net                                                 Too close
======  ====================  ========  ======  ==========================================  ================================================================  =========
Metal3  0.4 / 0.42 (min 0.2)  23 / 23   217.9   0.4, ``core_clk_in`` at (1291.78, 2263.8)   0.435, ``core_clk_balance_1_0_0_net23535`` at (1294.84, 1339.54)  0
Metal4  0.4 / 0.42 (min 0.2)  11 / 11   1042.7  0.4, ``core_clk_in`` at (1294.84, 2182.97)  0.55, ``core_clk_trunk1_net`` at (1294.84, 2004.9)                0
======  ====================  ========  ======  ==========================================  ================================================================  =========

Widths, spacings, lengths and gaps in um; at width is segments at the factor over those judged; too close counts pairs of a trunk segment and another net's wire under the rule's spacing.

check_trunk_width printed::

    judged 34 segments against 30490 nearby wires of 74526 other nets; trunk length Metal3 217.9 um, Metal4 1042.7 um
    PASS: every trunk segment is at least 2 times its layer's minimum width and keeps the rule's spacing

Scan hold (r39, commit cfffdc3)
-------------------------------

Hold slack in shift mode on the sign-off extraction, from ``reports/scan_hold_<corner>.csv``: each chain's first flop from its scan-in port, and its scan-out port (ns).

=====  ========  ================  =================================================================  ========  ========  =================  =========  =========
Chain  Clock     Scan-in           First flop                                                         In, fast  In, slow  Scan-out           Out, fast  Out, slow
=====  ========  ================  =================================================================  ========  ========  =================  =========  =========
0      core_clk  ``afe_data[1]``   ``u_core.ibuf0.rdata[0]$_DFFE_PP_``                                0.229     1.104     ``host_dout[0]``   2.872      7.289
1      core_clk  ``afe_data[2]``   ``u_core.u_fft.u_butterfly.top_delay[0][13]$_DFF_P_``              0.187     1.047     ``host_dout[1]``   2.934      7.468
2      core_clk  ``afe_data[3]``   ``u_core.u_fft.ibuf1_addr[0]$_DFF_P_``                             0.240     1.109     ``host_dout[2]``   2.932      7.482
3      core_clk  ``afe_data[4]``   ``u_core.u_estimator.u_products.third_b[4]$_DFF_P_``               0.163     0.844     ``host_dout[3]``   2.915      7.437
4      core_clk  ``afe_data[5]``   ``u_core.u_estimator.u_products.third_b[8]$_DFF_P_``               0.214     0.991     ``host_dout[4]``   2.903      7.403
5      core_clk  ``afe_data[6]``   ``u_core.u_estimator.u_products.u_first.partial_low[19]$_DFF_P_``  0.109     0.656     ``host_dout[5]``   2.901      7.400
6      core_clk  ``afe_data[7]``   ``u_core.u_estimator.u_products.first_a[6]$_DFF_P_``               0.135     0.745     ``host_dout[6]``   2.868      7.293
7      core_clk  ``afe_data[8]``   ``u_core.u_estimator.u_products.second_b[1]$_DFF_P_``              0.225     0.945     ``host_dout[7]``   2.897      7.378
8      core_clk  ``afe_data[9]``   ``u_core.u_estimator.u_products.second_a[4]$_DFF_P_``              0.254     0.921     ``host_dout[8]``   2.869      7.283
9      core_clk  ``afe_data[10]``  ``u_core.u_estimator.u_products.second_a[8]$_DFF_P_``              0.220     0.795     ``host_dout[9]``   2.853      7.249
10     core_clk  ``afe_data[11]``  ``u_core.u_sample_fifo.rd_ptr_bin[3]$_DFF_PN0_``                   0.085     0.596     ``host_dout[11]``  3.010      7.707
11     core_clk  ``host_din[1]``   ``u_core.u_estimator.u_accumulate.u_delay.stages[1][14]$_DFF_P_``  0.069     0.625     ``host_dout[12]``  3.479      8.731
12     core_clk  ``host_din[2]``   ``u_core.u_estimator.u_accumulate.u_delay.stages[0][11]$_DFF_P_``  0.335     1.309     ``host_dout[13]``  3.002      7.610
13     core_clk  ``host_din[3]``   ``u_core.u_estimator.chan_est_wdata[5]$_DFFE_PP_``                 0.040     0.661     ``host_dout[15]``  3.096      7.844
14     afe_clk   ``afe_data[0]``   ``u_core.u_afe_capture.data_in[2]$_DFF_PN0_``                      0.214     0.635     ``host_dout[10]``  2.356      6.218
15     host_clk  ``host_din[0]``   ``u_core.u_host_rx.u_in_fifo.storage[9][4]$_DFFE_PP_``             0.029     0.252     ``host_dout[14]``  2.460      6.341
=====  ========  ================  =================================================================  ========  ========  =================  =========  =========

===============  ================  ================================================================  ==============  ===========================
Corner           Worst first flop  Where                                                             Worst scan-out  Where
===============  ================  ================================================================  ==============  ===========================
fast_1p32V_m40C  0.029             chain 15, ``u_core.u_host_rx.u_in_fifo.storage[9][4]$_DFFE_PP_``  2.356           chain 14, ``host_dout[10]``
slow_1p08V_125C  0.252             chain 15, ``u_core.u_host_rx.u_in_fifo.storage[9][4]$_DFFE_PP_``  6.218           chain 14, ``host_dout[10]``
===============  ================  ================================================================  ==============  ===========================

report_scan_hold.tcl printed::

    scan hold: worst 0.029 ns at fast_1p32V_m40C on the sign-off extraction
    scan hold: worst 0.252 ns at slow_1p08V_125C on the sign-off extraction
