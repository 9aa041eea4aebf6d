# prx_chip scan shift mode

# The tester drives all three clocks at 20 MHz
set core_period 50.0
set afe_period 50.0
set host_period 50.0

# Setup uncertainty is 3% of the period
set core_setup_uncertainty 1.5
set afe_setup_uncertainty 1.5
set host_setup_uncertainty 1.5

set test_mode_value 1
set scan_en_value 1

# Port windows, min and max in ns
set afe_input_window {0.0 20.0}
set afe_output_window {0.0 20.0}
set host_input_window {0.0 20.0}
set host_output_window {0.0 20.0}
set scan_window {0.0 20.0}

source [file join [file dirname [file normalize [info script]]] prx_chip_common.sdc]
