group,cells,mw,share_pct
clock:core_clk,618,7.831614,10.691448
clock:u_core.u_fft.u_pipe_gate.u_gate,189,2.891867,3.947877
clock:u_core.u_correlator.u_product_gate.u_gate,44,0.726248,0.991448
clock:u_core.u_interpolator.u_horner1_gate.u_gate,20,0.398572,0.544117
clock:host_clk,115,0.390559,0.533178
clock:u_core.u_correlator.u_sample_gate.u_gate,128,0.362746,0.495208
clock:u_core.u_interpolator.u_horner3_gate.u_gate,20,0.304142,0.415204
clock:u_core.u_interpolator.u_horner2_gate.u_gate,20,0.303844,0.414798
clock:afe_clk,53,0.165478,0.225904
clock:u_core.u_interpolator.u_fetch_gate.u_gate,10,0.151088,0.206260
clock:u_core.u_fft.u_sequence_gate.u_gate,6,0.127156,0.173590
clock:u_core.u_interpolator.u_buffer_gate.u_gate,39,0.120240,0.164148
clock:u_core.u_framer.u_sample_gate.u_gate,22,0.117936,0.161002
clock:u_core.u_host_tx.u_reader.u_queue_gate.u_gate,38,0.094496,0.129003
clock:u_core.u_interpolator.u_issue_gate.u_gate,10,0.086137,0.117591
clock:u_core.u_interpolator.u_stage7_gate.u_gate,14,0.079915,0.109098
clock:u_core.u_interpolator.u_stage10_gate.u_gate,14,0.077969,0.106441
clock:u_core.u_interpolator.u_stage3_gate.u_gate,14,0.074383,0.101545
clock:u_core.u_interpolator.u_stage4_gate.u_gate,10,0.057548,0.078563
clock:u_core.u_interpolator.u_emit_gate.u_gate,10,0.054630,0.074579
clock:u_core.u_correlator.u_search_gate.u_gate,10,0.053398,0.072897
clock:u_core.u_host_tx.u_builder.u_hold_gate.u_gate,10,0.024830,0.033898
clock:u_core.u_fft.u_ibuf_data_gate.u_gate,4,0.015918,0.021731
clock:u_core.u_registers.u_config_gate.u_gate,38,0.001872,0.002555
clock:u_core.u_estimator.u_chan_write_gate.u_gate,28,0.001853,0.002530
clock:u_core.u_estimator.u_map_write_gate.u_gate,20,0.001843,0.002515
clock:u_core.u_host_tx.u_reply.u_data_gate.u_gate,20,0.001842,0.002515
clock:u_core.u_estimator.u_odd_gate.u_gate,20,0.001842,0.002514
clock:u_core.u_estimator.u_accumulate.u_sums_gate.u_gate,20,0.001841,0.002514
clock:u_core.u_estimator.u_accumulate.u_delay.u_stage_gate.u_gate,44,0.001839,0.002510
clock:u_core.u_estimator.u_products_gate.u_gate,80,0.001835,0.002506
clock:u_core.u_interpolator.u_replay_gate.u_gate,10,0.001827,0.002495
clock:u_core.u_interpolator.u_pending_gate.u_gate,10,0.001827,0.002495
clock:u_core.u_estimator.u_correction.u_offset_gate.u_gate,10,0.001826,0.002493
clock:u_core.u_fft.u_info_gate.u_gate,6,0.001821,0.002486
clock:u_core.u_estimator.u_symbol_gate.u_gate,6,0.001821,0.002486
clock:u_core.u_registers.u_trunc_count_gate.u_gate,6,0.001821,0.002486
clock:u_core.u_framer.u_frame_gate.u_gate,6,0.001821,0.002486
clock:u_core.u_estimator.u_correction.u_tau_gate.u_gate,6,0.001821,0.002486
clock:u_core.u_estimator.u_snr_data_gate.u_gate,6,0.001821,0.002486
clock:u_core.u_registers.u_frame_count_gate.u_gate,6,0.001821,0.002486
clock:u_core.u_estimator.u_correction.u_delta_gate.u_gate,6,0.001821,0.002485
clock:u_core.u_estimator.u_header_gate.u_gate,6,0.001820,0.002485
clock:u_core.u_registers.u_reply_gate.u_gate,6,0.001820,0.002485
clock:u_core.u_framer.u_symbol_gate.u_gate,6,0.001820,0.002484
clock:u_core.u_estimator.u_accumulate.u_pipeline_gate.u_gate,58,0.001819,0.002483
clock:u_core.u_framer.u_info_gate.u_gate,6,0.001818,0.002482
clock:u_core.u_estimator.u_even_gate.u_gate,67,0.001813,0.002475
clock:u_core.u_estimator.u_correction.u_divider.u_divide_gate.u_gate,26,0.001799,0.002456
registers,7851,21.816849,29.783608
logic,58050,8.805865,12.021463
sram,9,16.817323,22.958428
pads,286,11.252516,15.361546
fill_tap_tie,125867,0.000403,0.000550
