group,cells,mw,share_pct
clock:core_clk,618,7.831614,12.730546
clock:u_core.u_estimator.u_products_gate.u_gate,80,1.037009,1.685692
clock:u_core.u_fft.u_pipe_gate.u_gate,189,0.820734,1.334131
clock:u_core.u_correlator.u_product_gate.u_gate,44,0.726730,1.181323
clock:u_core.u_interpolator.u_horner1_gate.u_gate,20,0.398572,0.647892
clock:host_clk,115,0.390559,0.634867
clock:u_core.u_estimator.u_even_gate.u_gate,67,0.367468,0.597332
clock:u_core.u_correlator.u_sample_gate.u_gate,128,0.362746,0.589656
clock:u_core.u_interpolator.u_horner3_gate.u_gate,20,0.304142,0.494392
clock:u_core.u_interpolator.u_horner2_gate.u_gate,20,0.303844,0.493909
clock:u_core.u_estimator.u_chan_write_gate.u_gate,28,0.280976,0.456735
clock:u_core.u_estimator.u_odd_gate.u_gate,20,0.217366,0.353336
clock:afe_clk,53,0.165478,0.268989
clock:u_core.u_interpolator.u_fetch_gate.u_gate,10,0.151186,0.245758
clock:u_core.u_interpolator.u_buffer_gate.u_gate,39,0.120240,0.195454
clock:u_core.u_framer.u_sample_gate.u_gate,22,0.117936,0.191709
clock:u_core.u_interpolator.u_issue_gate.u_gate,10,0.086045,0.139870
clock:u_core.u_interpolator.u_stage7_gate.u_gate,14,0.079915,0.129905
clock:u_core.u_interpolator.u_stage10_gate.u_gate,14,0.077969,0.126742
clock:u_core.u_interpolator.u_stage3_gate.u_gate,14,0.074383,0.120911
clock:u_core.u_estimator.u_accumulate.u_pipeline_gate.u_gate,58,0.066165,0.107553
clock:u_core.u_interpolator.u_stage4_gate.u_gate,10,0.057548,0.093546
clock:u_core.u_interpolator.u_emit_gate.u_gate,10,0.054630,0.088803
clock:u_core.u_correlator.u_search_gate.u_gate,10,0.053398,0.086800
clock:u_core.u_estimator.u_accumulate.u_delay.u_stage_gate.u_gate,44,0.044743,0.072732
clock:u_core.u_estimator.u_accumulate.u_sums_gate.u_gate,20,0.040522,0.065870
clock:u_core.u_fft.u_sequence_gate.u_gate,6,0.037130,0.060357
clock:u_core.u_host_tx.u_reader.u_queue_gate.u_gate,38,0.020374,0.033119
clock:u_core.u_fft.u_ibuf_data_gate.u_gate,4,0.015430,0.025081
clock:u_core.u_host_tx.u_builder.u_hold_gate.u_gate,10,0.005876,0.009551
clock:u_core.u_estimator.u_correction.u_divider.u_divide_gate.u_gate,26,0.002315,0.003763
clock:u_core.u_interpolator.u_replay_gate.u_gate,10,0.002025,0.003292
clock:u_core.u_estimator.u_symbol_gate.u_gate,6,0.001938,0.003150
clock:u_core.u_estimator.u_header_gate.u_gate,6,0.001936,0.003147
clock:u_core.u_framer.u_symbol_gate.u_gate,6,0.001934,0.003144
clock:u_core.u_fft.u_info_gate.u_gate,6,0.001932,0.003140
clock:u_core.u_framer.u_info_gate.u_gate,6,0.001926,0.003131
clock:u_core.u_registers.u_config_gate.u_gate,38,0.001872,0.003042
clock:u_core.u_estimator.u_map_write_gate.u_gate,20,0.001843,0.002995
clock:u_core.u_host_tx.u_reply.u_data_gate.u_gate,20,0.001842,0.002994
clock:u_core.u_interpolator.u_pending_gate.u_gate,10,0.001827,0.002970
clock:u_core.u_estimator.u_correction.u_offset_gate.u_gate,10,0.001826,0.002969
clock:u_core.u_registers.u_trunc_count_gate.u_gate,6,0.001821,0.002960
clock:u_core.u_framer.u_frame_gate.u_gate,6,0.001821,0.002960
clock:u_core.u_estimator.u_correction.u_tau_gate.u_gate,6,0.001821,0.002960
clock:u_core.u_estimator.u_snr_data_gate.u_gate,6,0.001821,0.002960
clock:u_core.u_registers.u_frame_count_gate.u_gate,6,0.001821,0.002960
clock:u_core.u_estimator.u_correction.u_delta_gate.u_gate,6,0.001821,0.002959
clock:u_core.u_registers.u_reply_gate.u_gate,6,0.001820,0.002959
registers,7851,20.243783,32.906936
logic,58050,6.252587,10.163786
sram,9,20.112226,32.693085
pads,286,0.562596,0.914519
fill_tap_tie,125867,0.000403,0.000656
