# prx_chip constraints shared by every mode

# Core clock, from its north pad
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]

# AFE clock, forwarded by the AFE to the west pads
create_clock -name afe_clk -period $afe_period [get_ports afe_clk]
set_clock_uncertainty -setup $afe_setup_uncertainty [get_clocks afe_clk]

# Host clock, from the host to the north pads
create_clock -name host_clk -period $host_period [get_ports host_clk]
set_clock_uncertainty -setup $host_setup_uncertainty [get_clocks host_clk]

set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the test controls constant in this mode; the flow's own file leaves them free so that repair sees every mode's paths
if {$test_mode_value ne ""} {
    set_case_analysis $test_mode_value [get_ports test_mode]
} else {
    set_input_delay 0.0 -clock core_clk [get_ports test_mode]
}
if {$scan_en_value ne ""} {
    set_case_analysis $scan_en_value [get_ports scan_en]
} else {
    set_input_delay 0.0 -clock core_clk [get_ports scan_en]
}

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# AFE interface
# Budgets at the pads count from the clock's edge at its own pad, so they are set against the clock without a reference pin.
set afe_inputs [get_ports {afe_data[*] afe_ovr}]
set afe_outputs [get_ports {afe_gain[*] afe_rx_en}]
set afe_outside [list -clock afe_clk]
set_input_delay {*}$afe_outside -max [lindex $afe_input_window 1] $afe_inputs
set_input_delay {*}$afe_outside -min [lindex $afe_input_window 0] $afe_inputs
set_output_delay {*}$afe_outside -max [lindex $afe_output_window 1] $afe_outputs
set_output_delay {*}$afe_outside -min [lindex $afe_output_window 0] $afe_outputs

# Host link
set host_inputs [get_ports {host_din[*] host_din_valid}]
set host_outputs [get_ports {host_dout[*] host_dout_valid host_frame_start}]
set host_outside [list -clock host_clk]
set_input_delay {*}$host_outside -max [lindex $host_input_window 1] $host_inputs
set_input_delay {*}$host_outside -min [lindex $host_input_window 0] $host_inputs
set_output_delay {*}$host_outside -max [lindex $host_output_window 1] $host_outputs
set_output_delay {*}$host_outside -min [lindex $host_output_window 0] $host_outputs

# Asynchronous pins and the interrupt
# Crossings are bounded by one core_clk period of the mode (8.333 ns, or 50 ns in shift), so that a Gray-coded pointer or a
# synchronizer input settles within one capture cycle.
set crossing_bound $core_period

# The asynchronous pins and irq get a zero delay on core_clk only so that they have an arrival; the bounds below replace any budget.
set_input_delay 0.0 -clock core_clk [get_ports {zc_in rst_n}]
set_output_delay 0.0 -clock core_clk [get_ports irq]

# zc_in is asynchronous to every clock and enters prx_slot_timer through a two-stage synchronizer, so it needs only a bounded path and no hold check.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports zc_in]
set_false_path -hold -from [get_ports zc_in]

# rst_n asserts asynchronously and is released through one reset synchronizer per domain (in test mode it reaches every register directly from the tester), so it is bounded and has no hold check.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# irq is a level that the host samples on its own schedule, so it is bounded from its core_clk register and has no hold check.
set_max_delay -ignore_clock_latency $crossing_bound -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# Clock-domain crossings, one pair of exceptions per direction
# The sample FIFO's words and Gray write pointer, and the gain acknowledge, run from afe_clk into core_clk synchronizers and read registers; they need a bound, not a hold check.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks afe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks afe_clk] -to [get_clocks core_clk]

# The gain request and its held data, the quasi-static dc_shift, the sample FIFO's Gray read pointer and the AFE and sample FIFO soft-reset requests and holds run from core_clk into afe_clk. The requests end on the first stage of their prx_reset_sync and the holds on its asynchronous input, so like the rest they need a bound, not a hold check.
# A hold rises 32 core cycles (267 ns) into the pulse, against at most 128 ns for the request to assert a running domain, and falls at the same core_clk edge as the request. The bound keeps the two falls within one core_clk period, so the release still waits for two afe_clk edges.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks afe_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks afe_clk]

# The output FIFO's words and Gray write pointer, the input FIFO's Gray read pointer and the link soft-reset request and hold run from core_clk into host_clk. The request ends on the first stage of u_tx_host_reset and the hold on its asynchronous input, with the same margins as on afe_clk, so like the rest they need a bound, not a hold check.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]

# The input FIFO's words and Gray write pointer and the output FIFO's Gray read pointer run from host_clk into core_clk; they need a bound, not a hold check.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]

# Scan paths
# The afe_data and host_din pads feed the first flops of the core_clk chains, and the core_clk chain ends reach the host_dout
# pads through the scan-out multiplexers. In shift the tester launches and captures them on core_clk within the mode's port
# windows, so they are timed on that clock with hold checked. With scan_en free, as in the flow's own file, only the minimum
# is added on core_clk, so that hold repair delays each chain's first flop. Outside shift the flops' SCD setup checks stay
# active whatever scan_en holds, so the paths, with their hold delay, would be timed as crossings from the pads' own clocks
# against the functional bound; they carry data only in shift, so the 50 ns shift period bounds them instead. On the
# output side the scan-out multiplexers block these paths in func and capture, so only the flow's file needs the bound.
set shift_period 50.0
set scan_inputs [get_ports {afe_data[*] host_din[*]}]
set scan_outputs [get_ports {host_dout[*]}]
if {$scan_en_value eq "1"} {
    set_input_delay -clock core_clk -max [lindex $scan_window 1] -add_delay $scan_inputs
    set_output_delay -clock core_clk -max [lindex $scan_window 1] -add_delay $scan_outputs
}
if {$scan_en_value ne "0"} {
    set_input_delay -clock core_clk -min [lindex $scan_window 0] -add_delay $scan_inputs
    set_output_delay -clock core_clk -min [lindex $scan_window 0] -add_delay $scan_outputs
}
if {$scan_en_value ne "1"} {
    set_max_delay -ignore_clock_latency $shift_period -from $scan_inputs -to [get_clocks core_clk]
}
if {$scan_en_value eq ""} {
    set_max_delay -ignore_clock_latency $shift_period -from [get_clocks core_clk] -to $scan_outputs
}

# With scan_en free, scan_en also reaches the host_dout pads through the multiplexers' selects. It switches only between
# shift and capture, while the tester waits, so it is bounded by the shift period and has no hold check.
if {$scan_en_value eq ""} {
    set_max_delay -ignore_clock_latency $shift_period -from [get_ports scan_en] -to $scan_outputs
    set_false_path -hold -from [get_ports scan_en] -to $scan_outputs
}

# Electrical limits
# The kit's Liberty allows a fanout of 8; repeat it here so that repair honours it.
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
