# Peak power estimate of a trial before detailed routing

source [file join [file dirname [info script]] common.tcl]
set database $::env(POWER_DB)
set activity $::env(POWER_ACTIVITY)
set report $::env(POWER_REPORT)
set corner typ_1p20V_25C

# Load the trial at the sign-off power corner with estimated wires
# The sign-off power check reads extracted wires only, so a trial takes its activity (the workload on this very netlist,
# in the window) from that check and its wires from the global route, or from placement where there is none yet.
read_libs $corner
read_db $database
read_sdc_strict [dict get $mode_sdc func]
set_corner_rc $corner
set_routing
if {[catch {estimate_parasitics -global_routing} message]} {
    puts "Power estimate: no global route ($message), wires from placement"
    estimate_parasitics -placement
}

# Give the outputs the board load and the inputs the sign-off driver
set_load 10.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Annotate the workload's activity and report
namespace eval ::so {}
source $activity
set total [sta::design_power [sta::cmd_scene]]
report_power -digits 4
set handle [open $report w]
puts $handle "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    puts $handle [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
        {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $handle
puts "Power estimate: table in [file tail $report]"
