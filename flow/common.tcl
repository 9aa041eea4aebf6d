# Shared steps of the back-end stages

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $build_dir/reports

# Read the physical views
proc read_lefs {} {
    global tech_lef cell_lef io_lef bondpad_lef sram_lefs
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $io_lef
    read_lef $bondpad_lef
    foreach lef $sram_lefs { read_lef $lef }
}

# Read one corner's timing views
proc read_libs {corner} {
    global corner_libs
    foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
}

# Read an SDC and stop on any object query that matches nothing
proc read_sdc_strict {path} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {[llength $found] == 0} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $path} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} {
        error "$path: $message"
    }
}

# Parasitic estimates scaled to a corner, for the one corner of a session or for a named corner of several
proc set_corner_rc {corner {scene ""}} {
    global layer_rc via_resistance signal_wire_rc clock_wire_rc corner_rc_scale wire_capacitance_factor
    set scale [dict get $corner_rc_scale $corner]
    set cap_scale [expr {$scale * $wire_capacitance_factor}]
    set target [expr {$scene eq "" ? {} : [list -corner $scene]}]
    dict for {layer rc} $layer_rc {
        lassign $rc resistance capacitance
        set_layer_rc {*}$target -layer $layer -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $cap_scale}]
    }
    dict for {via resistance} $via_resistance {
        set_layer_rc {*}$target -via $via -resistance [expr {$resistance * $scale}]
    }
    set_wire_rc {*}$target -signal -resistance [expr {[lindex $signal_wire_rc 0] * $scale}] -capacitance [expr {[lindex $signal_wire_rc 1] * $cap_scale}]
    set_wire_rc {*}$target -clock -resistance [expr {[lindex $clock_wire_rc 0] * $scale}] -capacitance [expr {[lindex $clock_wire_rc 1] * $cap_scale}]
}

# Routing layers and global-route capacity, which the database does not keep
proc set_routing {} {
    global signal_layers global_route_adjustment
    set_routing_layers -signal [join $signal_layers -]
    dict for {layer adjustment} $global_route_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Load a checkpoint for a stage at one corner and mode
proc load_stage {odb corner mode} {
    global mode_sdc
    read_libs $corner
    read_db $odb
    read_sdc_strict [dict get $mode_sdc $mode]
    set_corner_rc $corner
    set_routing
}

# Load a checkpoint with the slow and fast corners together, for the repairs that must hold at both
proc load_repair_corners {odb mode} {
    global mode_sdc corner_libs repair_corners
    define_corners {*}$repair_corners
    foreach corner $repair_corners {
        foreach lib [dict get $corner_libs $corner] { read_liberty -corner $corner $lib }
    }
    read_db $odb
    read_sdc_strict [dict get $mode_sdc $mode]
    foreach corner $repair_corners { set_corner_rc $corner $corner }
    set_routing
}

# Centre of an instance in database units
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Legal row position nearest a point, as x, y and orientation in database units
proc nearest_site {x y width} {
    set best {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box dx] < $width} continue
        set site [[$row getSite] getWidth]
        set row_x [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
        set row_x [expr {[$box xMin] + ($row_x - [$box xMin]) / $site * $site}]
        set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row_x [$box yMin] [$row getOrient]]
        }
    }
    return [lrange $best 1 end]
}

# Clock arrival at the registers and SRAMs of each clock, per corner, from the sign-off SDC helper's latencies
proc write_clock_arrivals {path} {
    set macros [::clock_arrival::macros]
    set handle [open $path w]
    puts $handle [format "%-9s %-16s %-9s %6s %7s %7s %7s" clock corner sinks count min_ns mean_ns max_ns]
    dict for {clock pins} [::clock_arrival::latencies] {
        set times {}
        dict for {pin corners} $pins {
            set kind [expr {[[[$pin instance] cell] name] in $macros ? "sram" : "register"}]
            dict for {corner time} $corners { dict lappend times [list $corner $kind] [expr {$time * 1e9}] }
        }
        foreach key [lsort [dict keys $times]] {
            set values [dict get $times $key]
            set line [format "%-9s %-16s %-9s %6d %7.3f %7.3f %7.3f" $clock {*}$key [llength $values] \
                [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
            puts $handle $line
            puts "Clock arrival: $line"
        }
    }
    close $handle
}

# Legalize, letting a few cells that repair dropped into a crowded spot move further when the first pass fails
proc legalize {} {
    global max_displacement_um
    if {[catch {detailed_placement -max_displacement $max_displacement_um} message]} {
        puts "Legalize: $message, retrying with [expr {4 * $max_displacement_um}] um"
        if {[catch {detailed_placement -max_displacement [expr {4 * $max_displacement_um}]} message]} {
            puts "Legalize: $message, retrying without a limit"
            detailed_placement
        }
    }
}

# Supply connection rules; the pad ring gets its rules before abutment, the rest after scan replacement
proc supply_rules {{instances .*}} {
    add_global_connection -net VDD -inst_pattern $instances -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -inst_pattern $instances -pin_pattern {^VDD!$} -power
    add_global_connection -net VDD -inst_pattern $instances -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VDD -inst_pattern $instances -pin_pattern {^vdd$} -power
    add_global_connection -net VSS -inst_pattern $instances -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -inst_pattern $instances -pin_pattern {^VSS!$} -ground
    add_global_connection -net VSS -inst_pattern $instances -pin_pattern {^vss$} -ground
    add_global_connection -net IOVDD -inst_pattern $instances -pin_pattern {^iovdd$} -power
    add_global_connection -net IOVSS -inst_pattern $instances -pin_pattern {^iovss$} -ground
}

# Stop on an unconstrained endpoint or any other check_setup finding
proc require_constrained {} {
    sta::redirect_string_begin
    check_setup -verbose
    set findings [string trim [sta::redirect_string_end]]
    if {$findings ne ""} {
        puts $findings
        error "check_setup is not clean"
    }
}

# Stop on a macro off the grid, outside the core or overlapping another
proc require_legal_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        puts [join $faults \n]
        error "[llength $faults] macro placement faults"
    }
    puts "Macros: [llength $macros] legal"
}

# Stop on a supply pin that the grid does not reach
proc require_connected_supplies {} {
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# Floorplan figures for scripts/check_floorplan.py
proc write_floorplan_report {path stage} {
    global core_utilization signal_layers build_dir
    set block [ord::get_db_block]
    set to_um {dbu {ord::dbu_to_microns $dbu}}
    set box_um {box {format {[%.3f, %.3f, %.3f, %.3f]} [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]}}
    set macros {}
    set pads {}
    set cell_area 0.0
    set macro_area 0.0
    set flops 0
    set scan_flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set entry [format {{"name": "%s", "master": "%s", "orient": "%s", "status": "%s", "box": %s}} \
            [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus] [apply $box_um [$inst getBBox]]]
        if {[$master isBlock]} {
            lappend macros $entry
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master isPad]} {
            lappend pads $entry
        } elseif {[$master isCore]} {
            set cell_area [expr {$cell_area + $area}]
            if {[regexp {^sg13g2_s?df} [$master getName]]} { incr flops }
            if {[string match sg13g2_sdf* [$master getName]]} { incr scan_flops }
        }
    }
    set blockages [lmap blockage [$block getBlockages] {apply $box_um [$blockage getBBox]}]
    set rows [lmap row [$block getRows] {apply $box_um [$row getBBox]}]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set handle [open $path w]
    puts $handle "{"
    puts $handle "  \"stage\": \"$stage\","
    puts $handle "  \"die\": [apply $box_um [$block getDieArea]],"
    puts $handle "  \"core\": [apply $box_um $core],"
    puts $handle "  \"target_utilization\": $core_utilization,"
    puts $handle [format {  "cell_area_um2": %.1f,} $cell_area]
    puts $handle [format {  "macro_area_um2": %.1f,} $macro_area]
    puts $handle [format {  "core_area_um2": %.1f,} $core_area]
    set sizing "{}"
    if {[file exists $build_dir/reports/2_floorplan_sizing.json]} {
        set sizing_handle [open $build_dir/reports/2_floorplan_sizing.json]
        set sizing [string trim [read $sizing_handle]]
        close $sizing_handle
    }
    puts $handle "  \"sizing\": $sizing,"
    puts $handle "  \"flops\": $flops,"
    puts $handle "  \"scan_flops\": $scan_flops,"
    puts $handle "  \"signal_layers\": \[\"[join $signal_layers {", "}]\"\],"
    puts $handle "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
    puts $handle "  \"pads\": \[\n    [join $pads ",\n    "]\n  \],"
    puts $handle "  \"blockages\": \[[join $blockages {, }]\],"
    puts $handle "  \"rows\": \[[join $rows {, }]\]"
    puts $handle "}"
    close $handle
}

# Upsize the clock buffers whose loads see a slow edge, a size a round
# The trunk is left alone, since its buffers are already the largest and its routing carries a rule of its own.
proc upsize_clock_buffers {limit_ns} {
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set block [ord::get_db_block]
    for {set round 1} {$round <= 3} {incr round} {
        set upsized 0
        foreach inst [$block getInsts] {
            if {![regexp {^(clkbuf|clock_split|clock_leaf|core_clk_balance)} [$inst getName]]} continue
            set size [lsearch $sizes [[$inst getMaster] getName]]
            if {$size < 0 || $size == [llength $sizes] - 1} continue
            set worst 0.0
            foreach iterm [[[$inst findITerm X] getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
            if {$worst <= $limit_ns} continue
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
            incr upsized
        }
        puts "Clock slew: round $round upsized $upsized buffers over [format %.3f $limit_ns] ns"
        if {!$upsized} break
    }
}
