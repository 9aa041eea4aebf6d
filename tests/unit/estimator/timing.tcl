# Unit timing at the slow corner, without wires

set build $::env(UNIT_BUILD)
set top $::env(UNIT_TOP)
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $build/$top.v
link_design $top

# Core clock (UNIT_PERIOD overrides it) with the sign-off uncertainty, and 1 ns for every port outside
set period [expr {[info exists ::env(UNIT_PERIOD)] ? $::env(UNIT_PERIOD) : 8.333}]
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty 0.25 [get_clocks core_clk]
set_input_delay 1.0 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 1.0 -clock core_clk [all_outputs]
set_load 0.01 [all_outputs]

report_checks -path_delay max -digits 2 > $build/${top}_timing.txt
puts "timing: $top worst setup slack [format %.2f [sta::worst_slack -max]] ns"
puts "timing: $top worst hold slack [format %.2f [sta::worst_slack -min]] ns"

# Report the clock-gate enables on their own, because the gate latches its
# enable while the clock is low and sees the clock earlier than its registers
set gate_slack ""
foreach cell [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1"] {
    set path [lindex [find_timing_paths -to [get_pins [get_full_name $cell]/GATE] -path_delay max] 0]
    set slack [get_property $path slack]
    if {$gate_slack eq "" || $slack < $gate_slack} {
        set gate_slack $slack
    }
}
if {$gate_slack eq ""} {
    puts "timing: $top has no clock gates"
} else {
    puts "timing: $top worst clock-gate enable slack [format %.2f $gate_slack] ns"
}
