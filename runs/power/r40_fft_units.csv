unit,group,cells,mw
chan_est,registers,65,0.306556
chan_est,logic,253,0.027384
chan_est,sram,1,0.903454
chan_est,fill_tap_tie,272,0.000016
fft_a0,registers,33,0.211379
fft_a0,logic,139,0.164541
fft_a0,sram,1,3.813854
fft_a0,fill_tap_tie,144,0.000008
fft_a1,registers,33,0.265828
fft_a1,logic,142,0.185489
fft_a1,sram,1,3.815038
fft_a1,fill_tap_tie,144,0.000008
fft_b0,registers,33,0.216850
fft_b0,logic,88,0.051525
fft_b0,sram,1,3.873331
fft_b0,fill_tap_tie,144,0.000008
fft_b1,registers,33,0.271668
fft_b1,logic,99,0.069122
fft_b1,sram,1,3.874911
fft_b1,fill_tap_tie,144,0.000008
ibuf0,registers,17,0.091046
ibuf0,logic,75,0.047154
ibuf0,sram,1,0.407183
ibuf0,fill_tap_tie,84,0.000005
ibuf1,registers,17,0.089418
ibuf1,logic,43,0.011405
ibuf1,sram,1,0.043874
ibuf1,fill_tap_tie,84,0.000005
slot_snr,registers,65,0.335188
slot_snr,logic,221,0.000053
slot_snr,sram,1,0.042840
slot_snr,fill_tap_tie,212,0.000012
tone_map,registers,9,0.046584
tone_map,logic,95,0.000033
tone_map,sram,1,0.042840
tone_map,fill_tap_tie,202,0.000012
top,clock:core_clk,618,7.831614
top,clock:host_clk,115,0.390559
top,clock:afe_clk,53,0.165478
top,registers,152,0.000110
top,logic,865,0.009751
top,pads,286,11.252516
top,fill_tap_tie,119360,0.000025
u_afe_capture,registers,63,0.093268
u_afe_capture,logic,616,0.052909
u_afe_capture,fill_tap_tie,4,0.000000
u_afe_fifo_reset,registers,2,0.002194
u_afe_fifo_reset,fill_tap_tie,1,0.000000
u_afe_reset,registers,2,0.002193
u_afe_reset,fill_tap_tie,1,0.000000
u_core_reset,registers,2,0.010532
u_core_reset,fill_tap_tie,1,0.000000
u_correlator,clock:u_core.u_correlator.u_product_gate.u_gate,44,0.726248
u_correlator,clock:u_core.u_correlator.u_sample_gate.u_gate,128,0.362746
u_correlator,clock:u_core.u_correlator.u_search_gate.u_gate,10,0.053398
u_correlator,registers,1032,2.778278
u_correlator,logic,9079,0.840358
u_correlator,fill_tap_tie,281,0.000016
u_datapath_reset,registers,2,0.010449
u_datapath_reset,logic,2,0.000001
u_datapath_reset,fill_tap_tie,1,0.000000
u_estimator,clock:u_core.u_estimator.u_chan_write_gate.u_gate,28,0.001853
u_estimator,clock:u_core.u_estimator.u_map_write_gate.u_gate,20,0.001843
u_estimator,clock:u_core.u_estimator.u_odd_gate.u_gate,20,0.001842
u_estimator,clock:u_core.u_estimator.u_accumulate.u_sums_gate.u_gate,20,0.001841
u_estimator,clock:u_core.u_estimator.u_accumulate.u_delay.u_stage_gate.u_gate,44,0.001839
u_estimator,clock:u_core.u_estimator.u_products_gate.u_gate,80,0.001835
u_estimator,clock:u_core.u_estimator.u_correction.u_offset_gate.u_gate,10,0.001826
u_estimator,clock:u_core.u_estimator.u_symbol_gate.u_gate,6,0.001821
u_estimator,clock:u_core.u_estimator.u_correction.u_tau_gate.u_gate,6,0.001821
u_estimator,clock:u_core.u_estimator.u_snr_data_gate.u_gate,6,0.001821
u_estimator,clock:u_core.u_estimator.u_correction.u_delta_gate.u_gate,6,0.001821
u_estimator,clock:u_core.u_estimator.u_header_gate.u_gate,6,0.001820
u_estimator,clock:u_core.u_estimator.u_accumulate.u_pipeline_gate.u_gate,58,0.001819
u_estimator,clock:u_core.u_estimator.u_even_gate.u_gate,67,0.001813
u_estimator,clock:u_core.u_estimator.u_correction.u_divider.u_divide_gate.u_gate,26,0.001799
u_estimator,registers,1879,0.772620
u_estimator,logic,16575,0.289211
u_estimator,fill_tap_tie,1570,0.000091
u_fft,clock:u_core.u_fft.u_pipe_gate.u_gate,189,2.891867
u_fft,clock:u_core.u_fft.u_sequence_gate.u_gate,6,0.127156
u_fft,clock:u_core.u_fft.u_ibuf_data_gate.u_gate,4,0.015918
u_fft,clock:u_core.u_fft.u_info_gate.u_gate,6,0.001821
u_fft,registers,1119,8.479698
u_fft,logic,11609,5.786042
u_fft,fill_tap_tie,1048,0.000061
u_framer,clock:u_core.u_framer.u_sample_gate.u_gate,22,0.117936
u_framer,clock:u_core.u_framer.u_frame_gate.u_gate,6,0.001821
u_framer,clock:u_core.u_framer.u_symbol_gate.u_gate,6,0.001820
u_framer,clock:u_core.u_framer.u_info_gate.u_gate,6,0.001818
u_framer,registers,203,0.489214
u_framer,logic,716,0.040597
u_framer,fill_tap_tie,94,0.000005
u_host_rx,registers,658,1.062225
u_host_rx,logic,2658,0.000312
u_host_rx,fill_tap_tie,544,0.000032
u_host_tx,clock:u_core.u_host_tx.u_reader.u_queue_gate.u_gate,38,0.094496
u_host_tx,clock:u_core.u_host_tx.u_builder.u_hold_gate.u_gate,10,0.024830
u_host_tx,clock:u_core.u_host_tx.u_reply.u_data_gate.u_gate,20,0.001842
u_host_tx,registers,884,2.835266
u_host_tx,logic,4013,0.323746
u_host_tx,fill_tap_tie,764,0.000044
u_interpolator,clock:u_core.u_interpolator.u_horner1_gate.u_gate,20,0.398572
u_interpolator,clock:u_core.u_interpolator.u_horner3_gate.u_gate,20,0.304142
u_interpolator,clock:u_core.u_interpolator.u_horner2_gate.u_gate,20,0.303844
u_interpolator,clock:u_core.u_interpolator.u_fetch_gate.u_gate,10,0.151088
u_interpolator,clock:u_core.u_interpolator.u_buffer_gate.u_gate,39,0.120240
u_interpolator,clock:u_core.u_interpolator.u_issue_gate.u_gate,10,0.086137
u_interpolator,clock:u_core.u_interpolator.u_stage7_gate.u_gate,14,0.079915
u_interpolator,clock:u_core.u_interpolator.u_stage10_gate.u_gate,14,0.077969
u_interpolator,clock:u_core.u_interpolator.u_stage3_gate.u_gate,14,0.074383
u_interpolator,clock:u_core.u_interpolator.u_stage4_gate.u_gate,10,0.057548
u_interpolator,clock:u_core.u_interpolator.u_emit_gate.u_gate,10,0.054630
u_interpolator,clock:u_core.u_interpolator.u_replay_gate.u_gate,10,0.001827
u_interpolator,clock:u_core.u_interpolator.u_pending_gate.u_gate,10,0.001827
u_interpolator,registers,924,2.077985
u_interpolator,logic,7761,0.859628
u_interpolator,fill_tap_tie,483,0.000028
u_registers,clock:u_core.u_registers.u_config_gate.u_gate,38,0.001872
u_registers,clock:u_core.u_registers.u_trunc_count_gate.u_gate,6,0.001821
u_registers,clock:u_core.u_registers.u_frame_count_gate.u_gate,6,0.001821
u_registers,clock:u_core.u_registers.u_reply_gate.u_gate,6,0.001820
u_registers,registers,223,0.276545
u_registers,logic,1051,0.002579
u_registers,fill_tap_tie,1,0.000000
u_rx_host_reset,registers,2,0.002194
u_rx_host_reset,fill_tap_tie,1,0.000000
u_sample_fifo,registers,248,0.306393
u_sample_fifo,logic,636,0.030719
u_sample_fifo,fill_tap_tie,208,0.000012
u_sample_reset,registers,2,0.010501
u_sample_reset,logic,1,0.000000
u_sample_reset,fill_tap_tie,1,0.000000
u_slot_timer,registers,145,0.759725
u_slot_timer,logic,1312,0.013024
u_slot_timer,fill_tap_tie,72,0.000004
u_tx_core_reset,registers,2,0.010749
u_tx_core_reset,logic,1,0.000283
u_tx_core_reset,fill_tap_tie,1,0.000000
u_tx_host_reset,registers,2,0.002194
u_tx_host_reset,fill_tap_tie,1,0.000000
