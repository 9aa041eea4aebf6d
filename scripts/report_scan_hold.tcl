# Scan-path hold in shift, chain by chain

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
set ::clock_tree_built 1
set database $::env(SCAN_HOLD_DB)
set chains_path $::env(SCAN_HOLD_CHAINS)
set spef_dir [expr {[info exists ::env(SCAN_HOLD_SPEF_DIR)] ? $::env(SCAN_HOLD_SPEF_DIR) : ""}]
set corner [expr {[info exists ::env(SCAN_HOLD_CORNER)] ? $::env(SCAN_HOLD_CORNER) : "fast_1p32V_m40C"}]
set report_path $::env(SCAN_HOLD_REPORT)
foreach path [list $database $chains_path] {
    if {![file exists $path]} { error "scan hold: $path is missing" }
}

# Load the layout in shift at one corner
puts "scan hold: loading [file tail $database] at $corner"
load_stage $database $corner shift
if {$spef_dir ne ""} {
    set spef [file join $spef_dir $corner.spef]
    if {![file exists $spef]} { error "scan hold: $spef is missing" }
    read_spef $spef
    set parasitics "sign-off extraction"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Worst hold slack of the paths between a port and a pin
proc hold_slack {args} {
    set paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $paths] == 0} { error "scan hold: no path $args" }
    return [get_property [lindex $paths 0] slack]
}

# Read the chains: number, clock, scan-in pad, scan-out pad, length, first flop
set handle [open $chains_path]
set lines [lrange [split [string trim [read $handle]] "\n"] 1 end]
close $handle
if {[llength $lines] == 0} { error "scan hold: no chains in $chains_path" }

# Time each chain's first flop from its scan-in port and the scan-out port from its multiplexer
set output [open $report_path w]
puts $output "chain,clock,scan_in,first_flop,hold_in_ns,scan_out,hold_out_ns"
set worst 1e9
foreach line $lines {
    if {![regexp {^(\d+)\s+(\S+)\s+pad_(\S+)\s+pad_(\S+)\s+\d+\s+(\S+)} $line -> chain clock scan_in scan_out first]} {
        error "scan hold: unparsed chain line '$line'"
    }
    regsub {^(\D+)(\d+)$} $scan_in {\1[\2]} scan_in_port
    regsub {^(\D+)(\d+)$} $scan_out {\1[\2]} scan_out_port
    set first [string map {\\ {}} $first]
    set hold_in [hold_slack -from [get_ports $scan_in_port] -to [get_pins $first/SCD]]
    set hold_out [hold_slack -to [get_ports $scan_out_port]]
    set worst [expr {min($worst, $hold_in, $hold_out)}]
    puts $output [join [list $chain $clock $scan_in_port $first [format %.3f $hold_in] $scan_out_port [format %.3f $hold_out]] ,]
    puts [format "scan hold: chain %2s %-9s %-13s %7.3f ns in, %-14s %7.3f ns out" $chain $clock $scan_in_port $hold_in $scan_out_port $hold_out]
}
close $output
puts [format "scan hold: worst %.3f ns at %s on the %s" $worst $corner $parasitics]
if {$worst < 0} { exit 1 }
