# Clock skew across the clock gates on the routed chip

source [file join [file dirname [info script]] common.tcl]
set signoff_command [lindex [auto_execok signoff] 0]
while {[file type $signoff_command] eq "link"} {
    set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
}
source [file join [file dirname [file dirname $signoff_command]] sdc.tcl]
set database $::env(GATE_SKEW_DB)
set corner $::env(GATE_SKEW_CORNER)
set spef [file join $::env(GATE_SKEW_SPEF_DIR) $corner.spef]

# Load the layout in func at one corner with the sign-off extraction
puts "Gate boundary: loading [file tail $database] at $corner"
define_corners $corner
foreach lib [dict get $corner_libs $corner] { read_liberty -corner $corner $lib }
read_db $database
set ::clock_tree_built 1
read_sdc_strict [dict get $mode_sdc func]
set_corner_rc $corner $corner
if {![file exists $spef]} {
    puts "Gate boundary: no extraction $spef"
    exit 1
}
read_spef -corner $corner $spef

# Report each gate's registers against their neighbours
set neighbours [gate_neighbours]
if {[dict size $neighbours] == 0} {
    puts "Gate boundary: no clock gate found"
    exit 1
}
write_gate_boundaries $::env(GATE_SKEW_REPORT) $neighbours $corner
