tree,parent,unit,sinks,registers,srams,gates,buffers,dummy_loads,mw,sink_mw
core_clk,,top,4230,4221,9,6,1465,409,26.757569,39.760185
u_core.u_fft.u_pipe_gate.u_gate,core_clk,u_fft,978,978,0,0,255,51,5.586016,7.885540
host_clk,,top,618,618,0,0,169,45,0.716146,0.692804
u_core.u_correlator.u_sample_gate.u_gate,core_clk,u_correlator,658,658,0,0,138,22,0.661979,1.257894
afe_clk,,top,295,295,0,0,71,13,0.346069,0.313112
u_core.u_interpolator.u_buffer_gate.u_gate,core_clk,u_interpolator,224,224,0,0,51,10,0.231519,0.217291
u_core.u_estimator.u_even_gate.u_gate,core_clk,u_estimator,309,309,0,0,121,37,0.001949,0.081904
u_core.u_estimator.u_accumulate.u_delay.u_stage_gate.u_gate,core_clk,u_estimator,256,256,0,0,61,12,0.001893,0.001463
u_core.u_estimator.u_odd_gate.u_gate,core_clk,u_estimator,95,95,0,0,20,1,0.001843,0.000847
