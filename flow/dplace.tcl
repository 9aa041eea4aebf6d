# Electrical repair, timing repair and detailed placement

source [file join [file dirname [info script]] common.tcl]
load_stage $build_dir/5_2_spare.odb slow_1p08V_125C flow

# Give every tied pin a tie cell of its own beside it
# Synthesis maps each constant to one tie cell, whose net then reaches across the die (a reset tie had 1,573 pins).
foreach tie [list $tie_hi $tie_lo] {
    lassign $tie master port
    set library [get_name [get_property [lindex [get_lib_cells $master] 0] library]]
    repair_tie_fanout -separation 1.0 $library/$master/$port
}
estimate_parasitics -placement

# Buffer long and heavily loaded nets, the reset and scan-enable trees among them
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
legalize
estimate_parasitics -placement

# Repair setup at the slow corner before the clock tree
repair_timing -setup -setup_margin $setup_margin_ns -skip_last_gasp
legalize
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_floorplan_report $build_dir/reports/6_dplace.json 6_dplace
write_db $build_dir/6_dplace.odb
