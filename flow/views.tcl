# Hand-off views of prx_chip

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set view $::env(VIEW)
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set source_dir [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "$build_dir/final"}]
file mkdir $views_dir

# Read one corner's Liberty, the cells from the sign-off's copy when one is named
proc read_view_libs {corner} {
    global corner_libs
    set cell_dir [expr {[info exists ::env(VIEW_CELL_LIBS)] ? $::env(VIEW_CELL_LIBS) : ""}]
    foreach lib [dict get $corner_libs $corner] {
        if {$cell_dir ne "" && [string match sg13g2_stdcell_* [file tail $lib]]} {
            set lib [file join $cell_dir [file tail $lib]]
        }
        read_liberty $lib
    }
}

# Read the mode's constraints, leaving out the board driver when asked
# The board's sg13g2_buf_4 on every input would be folded into the chip's input arcs, where your own driver adds
# its delay a second time, so the Liberty model is written from the constraints without it.
proc read_view_sdc {mode {board_driver 1}} {
    global mode_sdc design_name
    set sdc [dict get $mode_sdc $mode]
    if {[info exists ::env(VIEW_CONSTRAINTS)]} {
        set sdc [file normalize $::env(VIEW_CONSTRAINTS)/${design_name}_$mode.sdc]
    }
    if {!$board_driver} {
        rename ::set_driving_cell ::board_set_driving_cell
        proc ::set_driving_cell {args} {}
    }
    set failed [catch {read_sdc_strict $sdc} message]
    if {!$board_driver} {
        rename ::set_driving_cell {}
        rename ::board_set_driving_cell ::set_driving_cell
    }
    if {$failed} {
        error $message
    }
    return $sdc
}

switch $view {
    lef {
        read_db $source_dir/$design_name.odb
        write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
        puts "Views: LEF abstract of [llength [[ord::get_db_block] getBTerms]] pins"
    }
    liberty {
        # Load the corner alone
        # With all three corners in one session the fast model took the slow corner's clock-to-output times.
        set corner $::env(VIEW_CORNER)
        set spef $views_dir/${design_name}_$corner.spef
        read_view_libs $corner
        read_db $source_dir/$design_name.odb
        set sdc [read_view_sdc func 0]
        read_spef $spef
        puts "Views: $sdc without the board driver, parasitics from $spef"

        # Write the model of the pad pins
        write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $views_dir/${design_name}_$corner.lib
        puts "Views: Liberty model at $corner"
    }
    sdc {
        set mode $::env(VIEW_MODE)
        read_view_libs slow_1p08V_125C
        read_db $source_dir/$design_name.odb
        set sdc [read_view_sdc $mode]
        write_sdc -no_timestamp -digits 6 $views_dir/${design_name}_$mode.sdc
        puts "Views: constraints of $mode from $sdc"
    }
    default {
        error "Unknown view $view"
    }
}
