Parasitic correlation of global route with the extraction
==========================================================

The sign-off extraction of r12's ``9_route.odb`` put 1.2 to 1.4 ns more delay
on the FFT butterfly's multiplier paths than the global-route estimate had, so
the flow closed setup on figures that sign-off does not see. This run
compares the flow's estimates with that extraction net by net on the same
routed database, and refits the flow's layer, via and wire RC from the
comparison. It changes no layout and builds nothing.

Cause
-----

The layer RC in ``flow/settings.tcl`` was the platform's own correlation on
other designs. Against the extraction of r12 it had three faults. Metal5
capacitance was half the extracted value (0.086 against 0.175 fF/um), and
the butterfly's long nets run on Metal4 and Metal5. Metal2 and Metal3 carried
about 20% too much capacitance, which hid the shortfall in the totals. Wire
resistance was 1.4 to 5.7 times the extracted 0.44 ohm/um, and the vias were
ten times too low (2 ohm against the kit rules' 20 ohm per cut). On the 633
nets of the 200 worst setup paths the global-route estimate of total
capacitance ranged from 0.62 to 1.59 times the extraction (10th and 90th
percentile), and on the critical path ``diff_re[8]`` carried 180 fF against
239 fF extracted, and the inv_1 net ``_030877_`` 115 fF against 214 fF.

Method
------

``scripts/rc_correlation.py`` runs two OpenROAD sessions on the routed
database at the slow corner in func mode, with the constraints of r12. One
reads the sign-off SPEF. The other makes the placement estimate, routes
globally and makes the global-route estimate, and times each in the same
session. The estimates are not read back from their SPEF, because the
global-route estimate read back that way gave +0.036 ns of setup slack where
the same session had -0.215 ns. The script writes each net's wire and pin
capacitance, every endpoint's slack and each pin's arrival for every source,
and takes the per-layer routed length from ``report_wire_length``. That
command finds no global route on a routed database, so the session measures
the global route per layer by giving one layer 1 fF/um and the others none.

Capacitance per layer is the least-squares fit, without intercept, of each
signal net's extracted wire capacitance (pin capacitance is apart, coupling
counted to ground) against its global-route length per layer, on 61,592
signal nets of at least 5 um. The fit is made at the typical corner, with the
slow extraction divided by its scale. Resistance per layer is the same fit of
each net's summed extracted resistance against its routed length per layer
and via count, which the extraction obeys exactly (R squared 1.000). It is
then stretched by the ratio of routed to global-route length on each layer,
since the fit on global lengths trades Metal2 against Metal3 and gives no
physical figure. The three SPEFs differ only in their capacitance unit, so
the corner scale comes from the total wire capacitance and the resistance is
the same at every corner.

=======  =========  =========  =======  ==========  ==========  ==========
Layer    routed     global     detour   C fitted    C r12       R fitted
         length um  length um           fF/um       fF/um       ohm/um
=======  =========  =========  =======  ==========  ==========  ==========
Metal2   786,769    1,432,204  0.549    0.0976      0.1691      0.242
Metal3   1,018,749  1,025,015  0.994    0.1493      0.1828      0.439
Metal4   589,157    605,441    0.973    0.1381      0.1665      0.421
Metal5   418,521    422,251    0.991    0.1752      0.0857      0.436
Vias     431,648    354,074             20.0 ohm    2.0 ohm
=======  =========  =========  =======  ==========  ==========  ==========

The capacitance fit has R squared 0.951 and the resistance fit on routed
length 1.000, with 0.44 ohm/um on every layer and 20.03 ohm per via. The
extracted wire capacitance is 522.0, 466.0 and 410.1 pF at the slow, typical
and fast corners, so ``corner_rc_scale`` is now 1.12, 1.0 and 0.88 (it was
1.11 and 0.89). The flow's scale multiplies resistance as well, so at the slow
corner the estimate's resistance is 12% above the extraction's, which errs
toward less setup slack. The placement estimate came out 1.13 times the
extraction on signal nets and 0.92 times on clock nets (capacitance at
typical over the r12 estimate at slow), and its resistance 1.28 times. The
signal wire RC is now 1.797 ohm/um and 0.1694 fF/um, and the clock wire RC
2.161 ohm/um and 0.1750 fF/um. ``wire_capacitance_factor`` stays at 1.0.
Metal1 has no global route and keeps its figure, and TopVia1 and TopVia2 take
the sign-off's 4 and 2.2 ohm without a fit.

Result
------

With the new values, the global-route estimate of total capacitance on the
nets of the 200 worst paths is 1.035 times the extraction at the median
(0.83 to 1.33 between the 10th and 90th percentile), and its wire delay 0.90
times. Every layer mix with 20 or more nets now lies between 0.99 and 1.14 at
the median, where Metal5 alone was at 0.69 and Metal2 at 1.24. Setup WNS on
global-route parasitics in func mode went from -0.215 to -0.767 ns, against
-1.421 ns on the extraction.

Setup slack at the slow corner in func mode, in ns, for the 20 worst
endpoints on the extraction, with the estimates of the r12 values and of the
new ones:

========================================  =========  =========  =========  =========  =========
Endpoint (D pin)                          extracted  GRT        GRT        placed     placed
                                                     r12 RC     new RC     r12 RC     new RC
========================================  =========  =========  =========  =========  =========
``u_mult_ri.partial_low[12]$_DFF_P_``        -1.421      0.047     -0.767      0.816      0.838
``u_mult_ri.partial_low[25]$_DFF_P_``        -0.864     -0.215     -0.542      0.232      0.277
``u_mult_ri.partial_low[23]$_DFF_P_``        -0.798     -0.069     -0.433      0.376      0.399
``u_mult_ri.partial_low[24]$_DFF_P_``        -0.757      0.041     -0.308      0.290      0.336
``u_mult_ri.partial_high[6]$_DFF_P_``        -0.687      0.813     -0.031      1.900      1.922
``u_mult_ri.partial_low[22]$_DFF_P_``        -0.610      0.160     -0.229      0.564      0.587
``u_mult_ri.partial_low[21]$_DFF_P_``        -0.564      0.135     -0.235      0.602      0.625
``u_mult_ri.partial_low[19]$_DFF_P_``        -0.466      0.300     -0.108      0.701      0.723
``u_mult_ri.partial_low[20]$_DFF_P_``        -0.377      0.404     -0.004      0.797      0.820
``u_mult_ri.partial_low[18]$_DFF_P_``        -0.281      0.496      0.075      0.878      0.899
``u_fft.ibuf1_addr[0]$_DFF_P_``              -0.261      1.985      1.205      2.031      2.093
``u_mult_ri.partial_low[17]$_DFF_P_``        -0.243      0.522      0.104      0.937      0.959
``u_fft.ibuf1_addr[4]$_DFF_P_``              -0.212      1.280      0.970      2.468      2.518
``u_mult_ri.partial_high[23]$_DFF_P_``       -0.158      0.016     -0.011      0.299      0.334
``u_mult_ri.partial_high[24]$_DFF_P_``       -0.096      0.093      0.062      0.353      0.389
``u_fft.ibuf1_addr[3]$_DFF_P_``              -0.081      2.470      1.359      2.581      2.638
``u_mult_ri.partial_high[19]$_DFF_P_``       -0.059      0.051      0.112      0.406      0.445
``u_mult_ri.partial_low[16]$_DFF_P_``        -0.044      0.778      0.327      1.110      1.130
``u_mult_ri.partial_low[15]$_DFF_P_``        -0.029      0.492      0.183      0.793      0.812
``u_out_fifo.storage[29][13]$_DFFE_PP_``     -0.004      0.541      0.160      0.172      0.226
========================================  =========  =========  =========  =========  =========

``u_mult_ri`` stands for ``u_core.u_fft.u_butterfly.u_mult_ri``, ``u_fft``
for ``u_core.u_fft`` and ``u_out_fifo`` for ``u_core.u_host_tx.u_out_fifo``.
Over these 20 endpoints the global-route estimate now misses the extraction
by 0.495 ns on average and by 1.466 ns at most, where it missed by 0.918 and
2.551 ns with the r12 values. The target of about 0.1 ns is not met. The
placement estimate did not improve (1.349 ns on average, 2.730 ns at most).

What remains
------------

The remaining gap sits on the long nets of the butterfly channel. After the
fit, ``_030877_`` (inv_1, 929 um) estimates 172 fF against 214 fF extracted,
``net12487`` 170 against 207 fF and ``_025920_`` 133 against 169 fF. These
nets carry about 20% more capacitance per um than the average of their
layers, from coupling in the crowded channel. A fit on the nets over 500 um
alone gives nearly the same layer figures (0.106, 0.145, 0.139 and
0.180 fF/um, R squared 0.72), so no per-layer RC can reach them. A global
factor would load every net, as r10 showed at 1.8. The three ``ibuf1_addr``
endpoints still differ by 1.0 to 1.5 ns, on the nets that r12's sign-off
reported with 3.5 ns slews. The placement estimate's resistance did not come
out at the expected ratio after the change (0.79 of the extraction where 0.89
was due), which suggests that it adds via resistance of its own. None of this
was pursued further.

Not checked
-----------

Only the slow corner in func mode was timed. The typical and fast corners,
hold, and the shift and capture modes were not compared, and the corner scale
rests on the SPEF totals alone. The flow was not run again with the new
values, so their effect on repair at global route is not known. The
sessions used the constraints of r12's commit, since the working copies were
being changed. The script fails with exit 1 on a missing parasitics folder
and on a SPEF cut short at 20 MB, which read_spef stops at with STA-1670.
