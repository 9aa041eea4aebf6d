# Global placement, behind the checks that gate every landing

source [file join [file dirname [info script]] common.tcl]
load_stage $build_dir/4_pdn.odb slow_1p08V_125C flow

# Hold the database to its constraints, macros and grid
require_constrained
require_legal_macros
require_connected_supplies

# Spread the cells, weighting the nets of the worst paths
# Without timing weights the butterfly's multipliers spread over the FFT SRAM rows, with operand nets of up to 1,100 um (r12).
global_placement -density $place_density -routability_driven -timing_driven
write_floorplan_report $build_dir/reports/5_gplace.json 5_gplace
report_design_area

write_db $build_dir/5_gplace.odb
