unit,group,cells,mw
chan_est,registers,65,0.384862
chan_est,logic,235,0.180341
chan_est,sram,1,6.889031
chan_est,fill_tap_tie,272,0.000016
fft_a0,registers,33,0.180679
fft_a0,logic,116,0.032908
fft_a0,sram,1,1.111287
fft_a0,fill_tap_tie,144,0.000008
fft_a1,registers,33,0.184405
fft_a1,logic,145,0.050016
fft_a1,sram,1,1.111076
fft_a1,fill_tap_tie,144,0.000008
fft_b0,registers,33,0.171877
fft_b0,logic,84,0.044710
fft_b0,sram,1,1.262434
fft_b0,fill_tap_tie,144,0.000008
fft_b1,registers,33,0.194088
fft_b1,logic,78,0.052414
fft_b1,sram,1,1.262888
fft_b1,fill_tap_tie,144,0.000008
ibuf0,registers,17,0.094030
ibuf0,logic,74,0.029144
ibuf0,sram,1,0.521498
ibuf0,fill_tap_tie,84,0.000005
ibuf1,registers,17,0.096787
ibuf1,logic,43,0.021260
ibuf1,sram,1,0.830130
ibuf1,fill_tap_tie,84,0.000005
slot_snr,registers,65,0.348521
slot_snr,logic,215,0.119988
slot_snr,sram,1,3.562677
slot_snr,fill_tap_tie,212,0.000012
tone_map,registers,9,0.059158
tone_map,logic,92,0.026408
tone_map,sram,1,3.561867
tone_map,fill_tap_tie,202,0.000012
top,clock:core_clk,1465,26.757569
top,clock:host_clk,169,0.716146
top,clock:afe_clk,71,0.346069
top,registers,151,0.020844
top,logic,864,0.000699
top,pads,286,0.561574
top,fill_tap_tie,116829,0.000026
u_afe_capture,registers,63,0.091842
u_afe_capture,logic,626,0.054601
u_afe_capture,fill_tap_tie,4,0.000000
u_afe_fifo_reset,registers,2,0.002196
u_afe_fifo_reset,fill_tap_tie,1,0.000000
u_afe_reset,registers,2,0.002195
u_afe_reset,fill_tap_tie,1,0.000000
u_core_reset,registers,2,0.010532
u_core_reset,fill_tap_tie,1,0.000000
u_correlator,clock:u_core.u_correlator.u_sample_gate.u_gate,139,0.661979
u_correlator,registers,1030,3.135580
u_correlator,logic,8888,0.790759
u_correlator,fill_tap_tie,281,0.000016
u_datapath_reset,registers,2,0.010533
u_datapath_reset,fill_tap_tie,1,0.000000
u_estimator,clock:u_core.u_estimator.u_even_gate.u_gate,122,0.936396
u_estimator,clock:u_core.u_estimator.u_odd_gate.u_gate,21,0.218934
u_estimator,clock:u_core.u_estimator.u_accumulate.u_delay.u_stage_gate.u_gate,62,0.096183
u_estimator,registers,1879,8.670952
u_estimator,logic,17075,3.150068
u_estimator,fill_tap_tie,1570,0.000091
u_fft,clock:u_core.u_fft.u_pipe_gate.u_gate,256,1.584211
u_fft,registers,1119,2.857091
u_fft,logic,11554,1.064474
u_fft,fill_tap_tie,1048,0.000061
u_framer,registers,203,1.029454
u_framer,logic,772,0.041626
u_framer,fill_tap_tie,94,0.000005
u_host_rx,registers,658,1.073090
u_host_rx,logic,2745,0.000310
u_host_rx,fill_tap_tie,544,0.000032
u_host_tx,registers,880,4.352335
u_host_tx,logic,4058,0.052599
u_host_tx,fill_tap_tie,765,0.000044
u_interpolator,clock:u_core.u_interpolator.u_buffer_gate.u_gate,52,0.231519
u_interpolator,registers,882,3.649174
u_interpolator,logic,8133,0.949041
u_interpolator,fill_tap_tie,447,0.000026
u_registers,registers,222,1.155156
u_registers,logic,995,0.000107
u_rx_host_reset,registers,2,0.002196
u_rx_host_reset,fill_tap_tie,1,0.000000
u_sample_fifo,registers,248,0.309809
u_sample_fifo,logic,636,0.035813
u_sample_fifo,fill_tap_tie,208,0.000012
u_sample_reset,registers,2,0.011449
u_sample_reset,logic,1,0.000511
u_sample_reset,fill_tap_tie,1,0.000000
u_slot_timer,registers,145,0.763725
u_slot_timer,logic,1316,0.012037
u_slot_timer,fill_tap_tie,72,0.000004
u_tx_core_reset,registers,2,0.010523
u_tx_core_reset,fill_tap_tie,1,0.000000
u_tx_host_reset,registers,2,0.002196
u_tx_host_reset,fill_tap_tie,1,0.000000
