tree,parent,unit,sinks,registers,srams,gates,buffers,dummy_loads,mw,sink_mw
core_clk,,top,1754,1745,9,46,618,0,7.831614,29.318486
u_core.u_estimator.u_products_gate.u_gate,core_clk,u_estimator,351,351,0,0,79,0,1.037009,2.222956
u_core.u_fft.u_pipe_gate.u_gate,core_clk,u_fft,978,978,0,0,188,0,0.820734,2.091673
u_core.u_correlator.u_product_gate.u_gate,core_clk,u_correlator,199,199,0,0,43,0,0.726730,0.686486
u_core.u_interpolator.u_horner1_gate.u_gate,core_clk,u_interpolator,86,86,0,0,19,0,0.398572,0.376829
host_clk,,top,618,618,0,0,115,0,0.390559,0.667017
u_core.u_estimator.u_even_gate.u_gate,core_clk,u_estimator,309,309,0,0,66,0,0.367468,0.935567
u_core.u_correlator.u_sample_gate.u_gate,core_clk,u_correlator,614,614,0,0,127,0,0.362746,1.160931
u_core.u_interpolator.u_horner3_gate.u_gate,core_clk,u_interpolator,89,89,0,0,19,0,0.304142,0.295841
u_core.u_interpolator.u_horner2_gate.u_gate,core_clk,u_interpolator,87,87,0,0,19,0,0.303844,0.290917
u_core.u_estimator.u_chan_write_gate.u_gate,core_clk,u_estimator,64,64,0,0,27,0,0.280976,0.193071
u_core.u_estimator.u_odd_gate.u_gate,core_clk,u_estimator,95,95,0,0,19,0,0.217366,0.293295
afe_clk,,top,295,295,0,0,53,0,0.165478,0.312030
u_core.u_interpolator.u_fetch_gate.u_gate,core_clk,u_interpolator,38,38,0,0,9,0,0.151186,0.136813
u_core.u_interpolator.u_buffer_gate.u_gate,core_clk,u_interpolator,224,224,0,0,38,0,0.120240,0.214155
u_core.u_framer.u_sample_gate.u_gate,core_clk,u_framer,60,60,0,0,21,0,0.117936,0.074381
u_core.u_interpolator.u_issue_gate.u_gate,core_clk,u_interpolator,30,30,0,0,9,0,0.086045,0.063709
u_core.u_interpolator.u_stage7_gate.u_gate,core_clk,u_interpolator,56,56,0,0,13,0,0.079915,0.086159
u_core.u_interpolator.u_stage10_gate.u_gate,core_clk,u_interpolator,43,43,0,0,13,0,0.077969,0.058432
u_core.u_interpolator.u_stage3_gate.u_gate,core_clk,u_interpolator,41,41,0,0,13,0,0.074383,0.081399
u_core.u_estimator.u_accumulate.u_pipeline_gate.u_gate,core_clk,u_estimator,316,316,0,0,57,0,0.066165,0.293468
u_core.u_interpolator.u_stage4_gate.u_gate,core_clk,u_interpolator,43,43,0,0,9,0,0.057548,0.108270
u_core.u_interpolator.u_emit_gate.u_gate,core_clk,u_interpolator,37,37,0,0,9,0,0.054630,0.055150
u_core.u_correlator.u_search_gate.u_gate,core_clk,u_correlator,43,43,0,0,9,0,0.053398,0.048484
u_core.u_estimator.u_accumulate.u_delay.u_stage_gate.u_gate,core_clk,u_estimator,256,256,0,0,43,0,0.044743,0.152330
u_core.u_estimator.u_accumulate.u_sums_gate.u_gate,core_clk,u_estimator,78,78,0,0,19,0,0.040522,0.039229
u_core.u_fft.u_sequence_gate.u_gate,core_clk,u_fft,20,20,0,0,5,0,0.037130,0.042660
u_core.u_host_tx.u_reader.u_queue_gate.u_gate,core_clk,u_host_tx,124,124,0,0,37,0,0.020374,0.018898
u_core.u_fft.u_ibuf_data_gate.u_gate,core_clk,u_fft,12,12,0,0,3,0,0.015430,0.018705
u_core.u_host_tx.u_builder.u_hold_gate.u_gate,core_clk,u_host_tx,31,31,0,0,9,0,0.005876,0.005786
u_core.u_estimator.u_correction.u_divider.u_divide_gate.u_gate,core_clk,u_estimator,68,68,0,0,25,0,0.002315,0.002733
u_core.u_interpolator.u_replay_gate.u_gate,core_clk,u_interpolator,48,48,0,0,9,0,0.002025,0.002308
u_core.u_estimator.u_symbol_gate.u_gate,core_clk,u_estimator,20,20,0,0,5,0,0.001938,0.001369
u_core.u_estimator.u_header_gate.u_gate,core_clk,u_estimator,27,27,0,0,5,0,0.001936,0.000569
u_core.u_framer.u_symbol_gate.u_gate,core_clk,u_framer,25,25,0,0,5,0,0.001934,0.000645
u_core.u_fft.u_info_gate.u_gate,core_clk,u_fft,20,20,0,0,5,0,0.001932,0.000567
u_core.u_framer.u_info_gate.u_gate,core_clk,u_framer,19,19,0,0,5,0,0.001926,0.000345
u_core.u_registers.u_config_gate.u_gate,core_clk,u_registers,114,114,0,0,37,0,0.001872,0.000841
u_core.u_estimator.u_map_write_gate.u_gate,core_clk,u_estimator,59,59,0,0,19,0,0.001843,0.000315
u_core.u_host_tx.u_reply.u_data_gate.u_gate,core_clk,u_host_tx,64,64,0,0,19,0,0.001842,0.000314
u_core.u_interpolator.u_pending_gate.u_gate,core_clk,u_interpolator,56,56,0,0,9,0,0.001827,0.000344
u_core.u_estimator.u_correction.u_offset_gate.u_gate,core_clk,u_estimator,56,56,0,0,9,0,0.001826,0.000334
u_core.u_registers.u_trunc_count_gate.u_gate,core_clk,u_registers,16,16,0,0,5,0,0.001821,0.000010
u_core.u_framer.u_frame_gate.u_gate,core_clk,u_framer,20,20,0,0,5,0,0.001821,0.000151
u_core.u_estimator.u_correction.u_tau_gate.u_gate,core_clk,u_estimator,24,24,0,0,5,0,0.001821,0.000016
u_core.u_estimator.u_snr_data_gate.u_gate,core_clk,u_estimator,17,17,0,0,5,0,0.001821,0.000656
u_core.u_registers.u_frame_count_gate.u_gate,core_clk,u_registers,16,16,0,0,5,0,0.001821,0.000011
u_core.u_estimator.u_correction.u_delta_gate.u_gate,core_clk,u_estimator,24,24,0,0,5,0,0.001821,0.001231
u_core.u_registers.u_reply_gate.u_gate,core_clk,u_registers,24,24,0,0,5,0,0.001820,0.000016
