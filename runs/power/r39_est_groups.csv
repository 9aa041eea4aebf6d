group,cells,mw,share_pct
clock:core_clk,1465,26.757569,30.472475
clock:u_core.u_fft.u_pipe_gate.u_gate,256,1.584211,1.804156
clock:u_core.u_estimator.u_even_gate.u_gate,122,0.936396,1.066402
clock:host_clk,169,0.716146,0.815573
clock:u_core.u_correlator.u_sample_gate.u_gate,139,0.661979,0.753885
clock:afe_clk,71,0.346069,0.394116
clock:u_core.u_interpolator.u_buffer_gate.u_gate,52,0.231519,0.263662
clock:u_core.u_estimator.u_odd_gate.u_gate,21,0.218934,0.249330
clock:u_core.u_estimator.u_accumulate.u_delay.u_stage_gate.u_gate,62,0.096183,0.109537
registers,7801,28.875277,32.884197
logic,58745,6.709833,7.641397
sram,9,20.112888,22.905275
pads,286,0.561574,0.639540
fill_tap_tie,123300,0.000401,0.000457
