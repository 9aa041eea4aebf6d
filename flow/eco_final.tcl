# Metal-only revision: final database, DEF and netlists

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
read_db $eco_dir/2_route.odb
set block [ord::get_db_block]
file mkdir $eco_dir/final

# Restore the spares' dont_touch marks
# As in the base, every spare but the flops is dont_touch, used or not, and so are the tie nets and the nets of the
# revision's logic; the flops stay free, as the base left them.
set marked_cells 0
set marked_nets 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_c\d+_([a-z]+)\d+$} [$inst getName] -> kind] || $kind eq "flop"} continue
    $inst setDoNotTouch 1
    incr marked_cells
}
foreach net [$block getNets] {
    if {[regexp {^(spare_c\d+_low\d+|eco_.*)$} [$net getName]]} {
        $net setDoNotTouch 1
        incr marked_nets
    }
}
puts "Final: $marked_cells spare cells and $marked_nets nets marked dont_touch"

# Check the layout that the base keeps
require_trunk_unchanged Final
if {[llength [$block getObstructions]]} {
    error "Final: [llength [$block getObstructions]] routing obstructions left"
}
global_connect
check_placement -verbose
set violations [check_antennas -report_file $eco_dir/reports/3_final_antennas.txt]
puts "Final: antenna check finds $violations nets"

# Write the layout
write_db $eco_dir/final/$design_name.odb
write_def $eco_dir/final/$design_name.def
write_verilog $eco_dir/final/$design_name.v
write_verilog -include_pwr_gnd $eco_dir/final/${design_name}_power.v
puts "Final: $eco_dir/final/$design_name.odb"
