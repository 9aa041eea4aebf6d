# prx_chip functional mode

set core_period 8.333
set afe_period 40.0
set host_period 40.0

# Setup uncertainty is 3% of each period
set core_setup_uncertainty 0.25
set afe_setup_uncertainty 1.2
set host_setup_uncertainty 1.2

set test_mode_value 0
set scan_en_value 0

# Port windows, min and max in ns
set afe_input_window {2.0 18.0}
set afe_output_window {0.0 16.0}
set host_input_window {0.0 26.0}
set host_output_window {0.0 26.0}
set scan_window {0.0 20.0}

source [file join [file dirname [file normalize [info script]]] prx_chip_common.sdc]
