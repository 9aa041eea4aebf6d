gate,registers,neighbours,min_ns,mean_ns,max_ns,neighbour_min_ns,neighbour_mean_ns,neighbour_max_ns,skew_ns
u_core.u_correlator.u_search_gate.u_gate,43,125,1.104,1.116,1.128,1.092,1.203,1.286,-0.087
u_core.u_correlator.u_sample_gate.u_gate,614,465,1.171,1.194,1.215,1.023,1.156,1.286,0.039
u_core.u_correlator.u_product_gate.u_gate,199,180,1.092,1.103,1.116,1.041,1.185,1.281,-0.082
u_core.u_estimator.u_chan_write_gate.u_gate,64,142,1.129,1.133,1.135,1.101,1.137,1.283,-0.004
u_core.u_estimator.u_header_gate.u_gate,27,583,1.132,1.134,1.135,1.107,1.233,1.273,-0.099
u_core.u_estimator.u_snr_data_gate.u_gate,17,39,1.218,1.221,1.225,1.136,1.209,1.310,0.011
u_core.u_estimator.u_symbol_gate.u_gate,20,235,1.135,1.137,1.139,1.022,1.126,1.278,0.011
u_core.u_estimator.u_map_write_gate.u_gate,59,47,1.222,1.230,1.233,1.055,1.223,1.320,0.007
u_core.u_estimator.u_accumulate.u_pipeline_gate.u_gate,316,213,1.086,1.103,1.110,1.033,1.123,1.347,-0.020
u_core.u_estimator.u_accumulate.u_sums_gate.u_gate,78,149,1.088,1.095,1.106,1.022,1.087,1.277,0.008
u_core.u_estimator.u_accumulate.u_delay.u_stage_gate.u_gate,256,111,1.112,1.122,1.127,1.090,1.158,1.283,-0.036
u_core.u_estimator.u_correction.u_delta_gate.u_gate,24,59,1.118,1.120,1.122,1.135,1.175,1.280,-0.055
u_core.u_estimator.u_correction.u_offset_gate.u_gate,56,124,1.147,1.156,1.165,1.118,1.151,1.262,0.005
u_core.u_estimator.u_correction.u_tau_gate.u_gate,24,99,1.163,1.164,1.165,1.022,1.115,1.251,0.049
u_core.u_estimator.u_correction.u_divider.u_divide_gate.u_gate,68,123,1.022,1.033,1.040,1.088,1.133,1.280,-0.100
u_core.u_estimator.u_even_gate.u_gate,309,519,1.106,1.127,1.153,1.090,1.178,1.361,-0.051
u_core.u_estimator.u_odd_gate.u_gate,95,144,1.103,1.108,1.112,1.105,1.125,1.266,-0.017
u_core.u_estimator.u_products_gate.u_gate,351,217,1.090,1.105,1.114,1.086,1.158,1.346,-0.053
u_core.u_fft.u_pipe_gate.u_gate,978,343,1.231,1.267,1.347,1.005,1.236,1.322,0.031
u_core.u_fft.u_info_gate.u_gate,20,41,1.199,1.203,1.205,1.135,1.182,1.280,0.021
u_core.u_fft.u_ibuf_data_gate.u_gate,12,19,1.224,1.224,1.225,1.029,1.108,1.294,0.117
u_core.u_fft.u_sequence_gate.u_gate,20,165,1.054,1.056,1.058,1.035,1.265,1.347,-0.209
u_core.u_framer.u_symbol_gate.u_gate,25,53,1.253,1.255,1.257,1.024,1.175,1.274,0.080
u_core.u_framer.u_frame_gate.u_gate,20,37,1.235,1.237,1.240,1.036,1.186,1.272,0.051
u_core.u_framer.u_sample_gate.u_gate,60,149,1.024,1.035,1.043,1.056,1.247,1.319,-0.213
u_core.u_framer.u_info_gate.u_gate,19,62,1.219,1.221,1.221,1.040,1.225,1.276,-0.005
u_core.u_host_tx.u_builder.u_hold_gate.u_gate,31,651,1.156,1.157,1.160,1.131,1.223,1.269,-0.066
u_core.u_host_tx.u_reader.u_queue_gate.u_gate,124,75,1.159,1.166,1.172,1.108,1.207,1.263,-0.041
u_core.u_host_tx.u_reply.u_data_gate.u_gate,64,601,1.227,1.231,1.236,1.149,1.244,1.361,-0.013
u_core.u_interpolator.u_stage7_gate.u_gate,56,126,1.052,1.060,1.065,0.973,1.076,1.241,-0.016
u_core.u_interpolator.u_horner2_gate.u_gate,87,76,1.002,1.008,1.013,0.987,1.011,1.230,-0.004
u_core.u_interpolator.u_stage10_gate.u_gate,43,101,1.111,1.113,1.116,0.976,1.116,1.261,-0.003
u_core.u_interpolator.u_horner3_gate.u_gate,89,61,1.005,1.010,1.015,1.002,1.066,1.251,-0.056
u_core.u_interpolator.u_buffer_gate.u_gate,224,87,1.120,1.140,1.148,1.063,1.132,1.279,0.008
u_core.u_interpolator.u_replay_gate.u_gate,48,122,1.141,1.148,1.153,1.106,1.174,1.274,-0.026
u_core.u_interpolator.u_stage4_gate.u_gate,43,99,0.973,0.985,0.989,1.005,1.070,1.230,-0.085
u_core.u_interpolator.u_horner1_gate.u_gate,86,93,1.004,1.014,1.020,0.989,1.075,1.237,-0.061
u_core.u_interpolator.u_stage3_gate.u_gate,41,308,1.106,1.109,1.112,0.981,1.118,1.237,-0.009
u_core.u_interpolator.u_issue_gate.u_gate,30,198,1.151,1.154,1.156,1.016,1.134,1.274,0.020
u_core.u_interpolator.u_emit_gate.u_gate,37,137,1.162,1.171,1.178,1.005,1.133,1.274,0.038
u_core.u_interpolator.u_pending_gate.u_gate,56,203,1.134,1.147,1.157,1.141,1.170,1.274,-0.024
u_core.u_interpolator.u_fetch_gate.u_gate,38,300,1.066,1.080,1.090,0.973,1.111,1.239,-0.031
u_core.u_registers.u_config_gate.u_gate,114,363,1.194,1.205,1.210,1.022,1.156,1.320,0.049
u_core.u_registers.u_frame_count_gate.u_gate,16,19,1.226,1.228,1.229,1.208,1.222,1.270,0.005
u_core.u_registers.u_reply_gate.u_gate,24,266,1.217,1.220,1.225,1.145,1.225,1.281,-0.005
u_core.u_registers.u_trunc_count_gate.u_gate,16,23,1.225,1.229,1.231,1.206,1.227,1.269,0.001
