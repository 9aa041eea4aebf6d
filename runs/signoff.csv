name,figure,value
prx_chip,bench_est_window_end_ns,1.06498e+06
prx_chip,bench_est_window_start_ns,1.05498e+06
prx_chip,bench_fft_window_end_ns,1.03014e+06
prx_chip,bench_fft_window_start_ns,1.02014e+06
prx_chip,bench_symbol_cycles,6096
prx_chip,bench_symbol_cycles_guard264,6183
prx_chip,cell_area_um2,1.15643e+06
prx_chip,core_area_um2,3.23957e+06
prx_chip,die_area_um2,6.68222e+06
prx_chip,excepted_endpoints,11246
prx_chip,exceptions,17
prx_chip,hold_slack_ns,0.033733
prx_chip,max_delays_ns,58.333
prx_chip,period_ns,8.333
prx_chip,power_mw,73.994
prx_chip,setup_slack_ns,0.165805
prx_chip,synth_cells,63528
prx_chip,timed_endpoints,55186
prx_chip,wire_length_um,3.04011e+06
