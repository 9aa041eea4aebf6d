name,figure,value
prx_chip,bench_est_window_end_ns,912575
prx_chip,bench_est_window_start_ns,902575
prx_chip,bench_fft_window_end_ns,877736
prx_chip,bench_fft_window_start_ns,867736
prx_chip,bench_symbol_cycles,6096
prx_chip,bench_symbol_cycles_guard264,6183
prx_chip,cell_area_um2,1.15569e+06
prx_chip,core_area_um2,3.23957e+06
prx_chip,die_area_um2,6682225
prx_chip,excepted_endpoints,11014
prx_chip,exceptions,17
prx_chip,hold_slack_ns,0.031381
prx_chip,max_delays_ns,58.333
prx_chip,period_ns,8.333
prx_chip,power_mw,73.2512
prx_chip,setup_slack_ns,0.180293
prx_chip,synth_cells,63234
prx_chip,timed_endpoints,54957
prx_chip,wire_length_um,2.92178e+06
