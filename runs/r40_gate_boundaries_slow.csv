gate,registers,neighbours,min_ns,mean_ns,max_ns,neighbour_min_ns,neighbour_mean_ns,neighbour_max_ns,skew_ns
u_core.u_correlator.u_search_gate.u_gate,43,125,2.545,2.554,2.564,2.498,2.771,2.944,-0.217
u_core.u_correlator.u_sample_gate.u_gate,614,465,2.760,2.815,2.855,2.419,2.692,2.973,0.123
u_core.u_correlator.u_product_gate.u_gate,199,180,2.497,2.512,2.537,2.445,2.759,2.931,-0.247
u_core.u_estimator.u_chan_write_gate.u_gate,64,142,2.609,2.614,2.618,2.559,2.636,2.945,-0.021
u_core.u_estimator.u_header_gate.u_gate,27,583,2.646,2.647,2.650,2.518,2.838,2.929,-0.191
u_core.u_estimator.u_snr_data_gate.u_gate,17,39,2.834,2.840,2.850,2.645,2.791,2.964,0.049
u_core.u_estimator.u_symbol_gate.u_gate,20,235,2.645,2.648,2.653,2.417,2.634,2.941,0.014
u_core.u_estimator.u_map_write_gate.u_gate,59,47,2.843,2.851,2.856,2.502,2.823,2.983,0.029
u_core.u_estimator.u_accumulate.u_pipeline_gate.u_gate,316,213,2.526,2.567,2.585,2.427,2.609,3.079,-0.042
u_core.u_estimator.u_accumulate.u_sums_gate.u_gate,78,149,2.538,2.545,2.557,2.417,2.542,2.931,0.003
u_core.u_estimator.u_accumulate.u_delay.u_stage_gate.u_gate,256,111,2.585,2.606,2.613,2.539,2.682,2.945,-0.077
u_core.u_estimator.u_correction.u_delta_gate.u_gate,24,59,2.651,2.654,2.656,2.645,2.760,2.932,-0.107
u_core.u_estimator.u_correction.u_offset_gate.u_gate,56,124,2.711,2.717,2.724,2.645,2.713,2.975,0.005
u_core.u_estimator.u_correction.u_tau_gate.u_gate,24,99,2.759,2.760,2.762,2.417,2.627,2.879,0.133
u_core.u_estimator.u_correction.u_divider.u_divide_gate.u_gate,68,123,2.417,2.428,2.439,2.538,2.644,2.936,-0.216
u_core.u_estimator.u_even_gate.u_gate,309,519,2.568,2.614,2.655,2.534,2.719,3.054,-0.105
u_core.u_estimator.u_odd_gate.u_gate,95,144,2.561,2.568,2.576,2.568,2.612,2.914,-0.045
u_core.u_estimator.u_products_gate.u_gate,351,217,2.534,2.570,2.593,2.526,2.686,3.079,-0.116
u_core.u_fft.u_pipe_gate.u_gate,978,343,2.855,2.924,3.079,2.330,2.847,3.009,0.077
u_core.u_fft.u_info_gate.u_gate,20,41,2.842,2.845,2.848,2.645,2.780,2.931,0.065
u_core.u_fft.u_ibuf_data_gate.u_gate,12,19,2.809,2.810,2.811,2.429,2.596,3.004,0.215
u_core.u_fft.u_sequence_gate.u_gate,20,165,2.502,2.504,2.506,2.432,2.913,3.079,-0.409
u_core.u_framer.u_symbol_gate.u_gate,25,53,2.970,2.972,2.975,2.424,2.755,2.939,0.217
u_core.u_framer.u_frame_gate.u_gate,20,37,2.896,2.899,2.902,2.439,2.756,2.971,0.143
u_core.u_framer.u_sample_gate.u_gate,60,149,2.424,2.435,2.456,2.504,2.900,3.009,-0.465
u_core.u_framer.u_info_gate.u_gate,19,62,2.902,2.903,2.905,2.437,2.876,2.975,0.028
u_core.u_host_tx.u_builder.u_hold_gate.u_gate,31,651,2.705,2.707,2.709,2.622,2.818,2.921,-0.112
u_core.u_host_tx.u_reader.u_queue_gate.u_gate,124,75,2.699,2.708,2.716,2.567,2.799,2.908,-0.092
u_core.u_host_tx.u_reply.u_data_gate.u_gate,64,601,2.858,2.863,2.869,2.646,2.857,3.054,0.007
u_core.u_interpolator.u_stage7_gate.u_gate,56,126,2.461,2.472,2.481,2.243,2.497,2.875,-0.025
u_core.u_interpolator.u_horner2_gate.u_gate,87,76,2.322,2.329,2.334,2.248,2.327,2.841,0.002
u_core.u_interpolator.u_stage10_gate.u_gate,43,101,2.585,2.592,2.602,2.250,2.618,2.902,-0.026
u_core.u_interpolator.u_horner3_gate.u_gate,89,61,2.330,2.336,2.343,2.323,2.483,2.894,-0.147
u_core.u_interpolator.u_buffer_gate.u_gate,224,87,2.661,2.702,2.716,2.476,2.633,2.946,0.069
u_core.u_interpolator.u_replay_gate.u_gate,48,122,2.724,2.731,2.737,2.545,2.756,2.936,-0.025
u_core.u_interpolator.u_stage4_gate.u_gate,43,99,2.243,2.250,2.265,2.327,2.485,2.841,-0.235
u_core.u_interpolator.u_horner1_gate.u_gate,86,93,2.331,2.339,2.347,2.252,2.498,2.849,-0.160
u_core.u_interpolator.u_stage3_gate.u_gate,41,308,2.584,2.591,2.597,2.243,2.634,2.863,-0.043
u_core.u_interpolator.u_issue_gate.u_gate,30,198,2.743,2.745,2.747,2.339,2.656,2.936,0.089
u_core.u_interpolator.u_emit_gate.u_gate,37,137,2.775,2.781,2.788,2.330,2.647,2.936,0.134
u_core.u_interpolator.u_pending_gate.u_gate,56,203,2.692,2.701,2.709,2.711,2.760,2.935,-0.059
u_core.u_interpolator.u_fetch_gate.u_gate,38,300,2.490,2.501,2.509,2.243,2.617,2.866,-0.116
u_core.u_registers.u_config_gate.u_gate,114,363,2.800,2.812,2.819,2.417,2.683,2.983,0.129
u_core.u_registers.u_frame_count_gate.u_gate,16,19,2.869,2.872,2.874,2.824,2.837,2.909,0.035
u_core.u_registers.u_reply_gate.u_gate,24,266,2.824,2.829,2.837,2.729,2.848,2.941,-0.019
u_core.u_registers.u_trunc_count_gate.u_gate,16,23,2.871,2.874,2.876,2.813,2.844,2.919,0.030
