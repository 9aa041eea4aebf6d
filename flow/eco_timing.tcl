# Metal-only revision: timing of the new paths at one corner

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
set ::clock_tree_built 1
set corner $::env(ECO_CORNER)
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "1_patch"}]
load_stage $eco_dir/$stage.odb $corner func

# Estimate every net from placement or from the global route, one corner loaded
if {$stage eq "1_patch"} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

# Endpoints of the new logic and of the registers whose inputs it changed
set handle [open $eco_dir/reports/1_patch_spares.csv]
gets $handle
set endpoints {}
set clocks {}
while {[gets $handle line] >= 0} {
    lassign [split $line ,] name inst cell
    if {[string match sg13g2_sdf* $cell]} {
        lappend endpoints $inst/D
        lappend clocks $inst/CLK
    }
}
close $handle
foreach pattern [list $eco_tracker_truncated u_core.u_host_tx.previous_truncated* $eco_tracker_open $eco_fifo_full] {
    foreach inst [get_cells -quiet $pattern] {
        if {[string match sg13g2_sdf* [get_property [get_lib_cells -of_objects $inst] name]]} {
            lappend endpoints [get_full_name $inst]/D
            lappend clocks [get_full_name $inst]/CLK
        }
    }
}

set path_type [expr {[string match fast* $corner] ? "min" : "max"}]
set report [open $eco_dir/reports/${stage}_timing_$corner.txt w]
set worst 1e9
foreach endpoint $endpoints {
    set path [find_timing_paths -to [get_pins $endpoint] -path_delay $path_type -group_path_count 1]
    if {[llength $path] == 0} { error "Timing: no $path_type path to $endpoint" }
    set slack [get_property [lindex $path 0] slack]
    set worst [expr {min($worst, $slack)}]
    set line [format "%-52s %s slack %8.3f ns" $endpoint $path_type $slack]
    puts "Timing: $line"
    puts $report $line
}

# Clock arrival at the new and the tracker's registers
foreach pin $clocks {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set line [format "%-52s clock arrival %8.3f ns" $pin $arrival]
    puts "Timing: $line"
    puts $report $line
}
# Slew, load and fanout of the new logic's nets against the Liberty limits
sta::redirect_file_begin $eco_dir/reports/${stage}_limits_$corner.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
set handle [open $eco_dir/reports/${stage}_limits_$corner.txt]
set checks [read $handle]
close $handle
set limit_misses [regexp -all -line {^\s*(spare_c\d+_\w+|eco_\w+)\S*\s} $checks]
puts $report "limit misses on the new logic: $limit_misses"
puts "Timing: $limit_misses slew, load or fanout misses on the new logic"
puts $report "worst $path_type slack $worst"
close $report
if {$limit_misses} { error "Timing: the new logic misses a Liberty limit at $corner" }
puts [format "Timing: %s %s worst %s slack %.3f ns over %d endpoints" $stage $corner $path_type $worst [llength $endpoints]]
