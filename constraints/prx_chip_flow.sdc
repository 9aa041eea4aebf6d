# prx_chip constraints for placement and repair

# Functional periods and budgets, with test_mode and scan_en free, so that repair also sees the
# test-mode reset paths and the shift paths that the sign-off modes time one at a time
set core_period 8.333
set afe_period 40.0
set host_period 40.0

# Setup uncertainty is 3% of each period
set core_setup_uncertainty 0.25
set afe_setup_uncertainty 1.2
set host_setup_uncertainty 1.2

set test_mode_value ""
set scan_en_value ""

# Port windows, min and max in ns
# The AFE inputs take the shift mode's 0 ns minimum, so that hold repair also covers the tester's timing.
set afe_input_window {0.0 18.0}
set afe_output_window {0.0 16.0}
set host_input_window {0.0 26.0}
set host_output_window {0.0 26.0}
set scan_window {0.0 20.0}

source [file join [file dirname [file normalize [info script]]] prx_chip_common.sdc]
