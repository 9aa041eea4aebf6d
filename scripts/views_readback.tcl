# Read-back of the hand-off views

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set step $::env(READBACK_STEP)
set views_dir $::env(VIEWS_DIR)
set results_dir $views_dir/readback
file mkdir $results_dir
set tolerance 0.02
set supply_ports {IOVDD IOVSS VDD VSS}

# Read one corner's kit Liberty, the cells from the sign-off's copy when one is named
proc read_corner_libs {corner} {
    global corner_libs
    set cell_dir [expr {[info exists ::env(READBACK_CELL_LIBS)] ? $::env(READBACK_CELL_LIBS) : ""}]
    foreach lib [dict get $corner_libs $corner] {
        if {$cell_dir ne "" && [string match sg13g2_stdcell_* [file tail $lib]]} {
            set lib [file join $cell_dir [file tail $lib]]
        }
        read_liberty $lib
    }
}

proc fail {message} {
    puts "Read-back: FAIL $message"
    exit 1
}

proc require_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
}

# Append one result line for the summary
proc record {name fields} {
    global results_dir
    set handle [open $results_dir/$name.csv w]
    puts $handle [join $fields ,]
    close $handle
}

# Port names of the simulation netlist, one per bit
proc netlist_ports {path} {
    set handle [open $path]
    set ports {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*wire\s} $line]} break
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction high low name]} {
            if {$high eq ""} {
                lappend ports $name
            } else {
                for {set bit $low} {$bit <= $high} {incr bit} { lappend ports "$name\[$bit\]" }
            }
        }
    }
    close $handle
    return [lsort $ports]
}

# Worst slack of a sign-off report, the smallest of its paths
proc report_worst {path} {
    require_file $path
    set handle [open $path]
    set worst ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(-?[0-9.]+)\s+slack\s} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    close $handle
    if {$worst eq ""} {
        fail "$path holds no slack"
    }
    return $worst
}

switch $step {
    lef {
        # Read the kit's technology and the chip abstract
        set lef $views_dir/$design_name.lef
        require_file $lef
        read_lef $tech_lef
        read_lef $lef
        set master [[ord::get_db] findMaster $design_name]
        if {$master eq "NULL"} {
            fail "$lef holds no macro $design_name"
        }

        # Compare its pins with the netlist's ports and the supplies
        set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
        set expected [lsort [concat [netlist_ports $views_dir/$design_name.v] $supply_ports]]
        if {$pins ne $expected} {
            fail "LEF pins differ from the netlist ports and supplies"
        }
        set shapes 0
        foreach term [$master getMTerms] {
            foreach pin [$term getMPins] { incr shapes [llength [$pin getGeometry]] }
        }
        set width [ord::dbu_to_microns [$master getWidth]]
        set height [ord::dbu_to_microns [$master getHeight]]
        puts "Read-back: LEF $design_name ${width} x ${height} um, [llength $pins] pins on $shapes bond pads"
        record lef [list lef $design_name [llength $pins] $shapes $width $height]
    }
    netlist {
        # Link the netlist against the kit's views
        set netlist $::env(READBACK_NETLIST)
        require_file $netlist
        foreach lef [concat [list $tech_lef $cell_lef $io_lef $bondpad_lef] $sram_lefs] { read_lef $lef }
        read_corner_libs slow_1p08V_125C
        read_verilog $netlist
        link_design $design_name

        # Count what was linked
        set block [ord::get_db_block]
        set ports [lsort [lmap term [$block getBTerms] {$term getName}]]
        set pads 0
        set macros 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[string match sg13g2_IOPad* [$master getName]]} { incr pads }
            if {[$master isBlock]} { incr macros }
        }
        set supplies [llength [lmap port $supply_ports { if {$port ni $ports} continue; set port }]]
        puts "Read-back: netlist [file tail $netlist] [llength [$block getInsts]] instances, $pads pads, $macros SRAMs, [llength $ports] ports, $supplies supply ports"
        record netlist_[file rootname [file tail $netlist]] [list netlist [file tail $netlist] [llength [$block getInsts]] $pads $macros [llength $ports] $supplies]
    }
    liberty {
        # Read the model beside a board that holds it
        set corner $::env(READBACK_CORNER)
        set lib $views_dir/${design_name}_$corner.lib
        require_file $lib
        read_liberty $lib
        set cell [get_lib_cells ${design_name}_$corner/$design_name]
        set arcs [llength [$cell timing_arc_sets]]
        set declarations {}
        set names {}
        set source [open $views_dir/$design_name.v]
        while {[gets $source line] >= 0} {
            if {[regexp {^\s*wire\s} $line]} break
            if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
                lappend declarations "  $direction $range$name;"
                lappend names $name
            }
        }
        close $source
        set board $results_dir/board_$corner.v
        set handle [open $board w]
        puts $handle "module board ([join $names {, }]);"
        puts $handle [join $declarations \n]
        puts $handle "  $design_name chip ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
        puts $handle "endmodule"
        close $handle
        read_verilog $board
        link_design board

        # Constrain every interface before the first timing query
        create_clock -name host_clk -period 40.0 [get_ports host_clk]
        create_clock -name afe_clk -period 40.0 [get_ports afe_clk]
        set_load 10.0 [get_ports {host_dout[*] afe_gain[*]}]
        set_output_delay 0.0 -clock host_clk [get_ports {host_dout[*]}]
        set_output_delay 0.0 -clock afe_clk [get_ports {afe_gain[*]}]
        set_input_delay 0.0 -clock host_clk [get_ports {host_din[*]}]
        set_input_delay 0.0 -clock afe_clk [get_ports {afe_data[*]}]

        # Time the model's clock to output into the board load
        set path [lindex [sta::find_timing_paths -path_delay max -to [get_ports {host_dout[*]}]] 0]
        if {$path eq ""} {
            fail "$lib has no clock-to-output arc to host_dout"
        }
        set output_ns [format %.3f [expr {[$path data_arrival_time] * 1e9}]]
        puts "Read-back: Liberty $corner, $arcs arc sets, host_clk to host_dout $output_ns ns into 10 pF"
        record liberty_$corner [list liberty $corner $arcs $output_ns]

        # Report the pad figures of the other interfaces, the worst bit of each group, with ideal edges at the pads
        set path [lindex [sta::find_timing_paths -path_delay max -to [get_ports {afe_gain[*]}]] 0]
        if {$path eq ""} {
            fail "$lib has no clock-to-output arc to afe_gain"
        }
        puts "Read-back: Liberty $corner, afe_clk to afe_gain [format %.3f [expr {[$path data_arrival_time] * 1e9}]] ns into 10 pF"
        foreach {group clock} {host_din host_clk afe_data afe_clk} {
            set ports [get_ports "$group\[*\]"]

            # Read each path before the next query, which frees it
            set late [lindex [sta::find_timing_paths -path_delay max -from $ports] 0]
            if {$late eq ""} {
                fail "$lib has no setup arc from $group to $clock"
            }
            set setup_ns [format %.3f [expr {40.0 - [$late data_required_time] * 1e9}]]
            set early [lindex [sta::find_timing_paths -path_delay min -from $ports] 0]
            if {$early eq ""} {
                fail "$lib has no hold arc from $group to $clock"
            }
            set hold_ns [format %.3f [expr {[$early data_required_time] * 1e9}]]
            puts "Read-back: Liberty $corner, $group to $clock setup $setup_ns ns, hold $hold_ns ns at the pads"
        }
    }
    timing {
        # Load the netlist, the mode's constraints and the corner's parasitics as sign-off does
        set mode $::env(READBACK_MODE)
        set corner $::env(READBACK_CORNER)
        set netlist $views_dir/$design_name.v
        set sdc $views_dir/${design_name}_$mode.sdc
        set spef $views_dir/${design_name}_$corner.spef
        foreach path [list $netlist $sdc $spef] { require_file $path }
        read_corner_libs $corner
        read_verilog $netlist
        link_design $design_name
        read_sdc $sdc
        if {[catch {read_spef $spef} message]} {
            fail "$spef: $message"
        }
        set_operating_conditions -analysis_type on_chip_variation
        set sta_recovery_removal_checks_enabled 1
        set sta_gated_clock_checks_enabled 1

        # Check that every net with a load was annotated
        # Ports and pad pins meet their bond pads by abutment and the dummy clock loads drive nothing, so the
        # extraction has no net for them; any other driver without parasitics means a short or foreign SPEF.
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set annotation [sta::redirect_string_end]
        set missing {}
        set section ""
        foreach line [split $annotation \n] {
            if {[regexp {Found \d+ (partially )?unannotated} $line -> partial]} {
                set section [expr {$partial eq "" ? "none" : "partial"}]
                continue
            }
            if {$section ne "none" || ![regexp {^ (\S+)$} $line -> name]} continue
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter direction==input]] == 0} continue
            lappend missing $name
        }
        if {[llength $missing]} {
            puts [join [lrange $missing 0 9] \n]
            fail "$spef leaves [llength $missing] loaded drivers without parasitics"
        }
        puts "Read-back: $spef annotates every loaded driver"

        # Compare the worst slacks with the sign-off reports
        set signoff_dir $::env(SIGNOFF_RUN)/timing/$mode/$corner
        set failed 0
        foreach {side check report} {max setup setup.rpt min hold hold.rpt} {
            set view_slack [format %.4f [expr {[sta::worst_slack_cmd $side] * 1e9}]]
            set signoff_slack [format %.4f [report_worst $signoff_dir/$report]]
            set difference [expr {$view_slack - $signoff_slack}]
            set relative [expr {abs($difference) / max(abs($signoff_slack), 1e-4)}]
            set verdict [expr {$relative <= $tolerance ? "pass" : "FAIL"}]
            if {$verdict ne "pass"} { set failed 1 }
            puts [format "Read-back: %-7s %-16s %-5s view %9.4f  sign-off %9.4f  difference %8.4f ns (%.2f%%) %s" \
                $mode $corner $check $view_slack $signoff_slack $difference [expr {100 * $relative}] $verdict]
            record timing_${mode}_${corner}_$check [list timing $mode $corner $check $view_slack $signoff_slack \
                [format %.4f $difference] [format %.2f [expr {100 * $relative}]] $verdict]
        }
        if {$failed} {
            fail "$mode $corner differs from sign-off by more than [expr {100 * $tolerance}]%"
        }
    }
    default {
        fail "unknown step $step"
    }
}
