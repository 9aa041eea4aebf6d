group,cells,mw,share_pct
clock:core_clk,1465,26.757569,24.839835
clock:u_core.u_fft.u_pipe_gate.u_gate,256,5.586016,5.185662
clock:host_clk,169,0.716146,0.664820
clock:u_core.u_correlator.u_sample_gate.u_gate,139,0.661979,0.614534
clock:afe_clk,71,0.346069,0.321266
clock:u_core.u_interpolator.u_buffer_gate.u_gate,52,0.231519,0.214925
clock:u_core.u_estimator.u_even_gate.u_gate,122,0.001949,0.001809
clock:u_core.u_estimator.u_accumulate.u_delay.u_stage_gate.u_gate,62,0.001893,0.001758
clock:u_core.u_estimator.u_odd_gate.u_gate,21,0.001843,0.001711
registers,7801,33.392262,30.999014
logic,58745,11.952384,11.095748
sram,9,16.818884,15.613462
pads,286,11.251488,10.445085
fill_tap_tie,123300,0.000400,0.000371
