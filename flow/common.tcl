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

# Find the point above a core_clk sink where its branch can be delayed
# A gated register answers its clock gate's input, an SRAM its own clock pin, any other register the tap load above it.
proc branch_root {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} { return $iterm }
    while {1} {
        set net [$iterm getNet]
        if {[$net getName] eq "core_clk_tap"} { return $iterm }
        set driver [lindex [lmap candidate [$net getITerms] {expr {[$candidate isOutputSignal] ? $candidate : [continue]}}] 0]
        if {$driver eq ""} { return $iterm }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { return [$inst findITerm CLK] }
        set iterm [$inst findITerm A]
    }
}

# Arrival of each core_clk register and SRAM at one corner in ns, by instance name
proc sink_arrivals {corner} {
    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
        dict set arrivals [get_full_name [$pin instance]] [expr {[dict get $corners $corner] * 1e9}]
    }
    return $arrivals
}

# Registers behind each clock gate, by gate name
proc gate_members {} {
    set members {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
        set iterm [sta::sta_to_db_pin $pin]
        set gate [[branch_root $iterm] getInst]
        if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
        dict lappend members [$gate getName] [get_full_name [$pin instance]]
    }
    return $members
}

# Registers outside each gate's branch that launch into it or capture from it, by gate name
proc gate_neighbours {} {
    set neighbours {}
    dict for {gate names} [gate_members] {
        set own {}
        foreach name $names { dict set own $name 1 }
        set inputs {}
        set outputs {}
        foreach inst [get_cells $names] {
            foreach pin [get_pins -of_objects $inst] {
                set port [get_property $pin lib_pin_name]
                if {$port eq "D"} { lappend inputs $pin }
                if {$port eq "Q"} { lappend outputs $pin }
            }
        }
        set found {}
        if {[llength $inputs]} {
            foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
                if {[get_property $pin direction] eq "input"} { dict set found [get_full_name [$pin instance]] 1 }
            }
        }
        if {[llength $outputs]} {
            foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
                if {[get_property $pin direction] eq "input"} { dict set found [get_full_name [$pin instance]] 1 }
            }
        }
        dict set neighbours $gate [lmap name [dict keys $found] {expr {[dict exists $own $name] ? [continue] : $name}}]
    }
    return $neighbours
}

# Skew across each clock gate's boundary at one corner
# For each gate: its registers' arrivals, those of the registers outside it that its paths start or end at, and the
# difference of the means; a positive figure means the gate's registers are clocked later than their neighbours.
proc write_gate_boundaries {path neighbours corner} {
    set arrivals [sink_arrivals $corner]
    set members [gate_members]
    set handle [open $path w]
    puts $handle "gate,registers,neighbours,min_ns,mean_ns,max_ns,neighbour_min_ns,neighbour_mean_ns,neighbour_max_ns,skew_ns"
    dict for {gate names} $members {
        set own [lmap name $names {dict get $arrivals $name}]
        set others [lmap name [expr {[dict exists $neighbours $gate] ? [dict get $neighbours $gate] : {}}] {
            expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : [continue]}
        }]
        set own_mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
        if {[llength $others]} {
            set other_mean [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
            set other_figures [format "%.3f,%.3f,%.3f" [tcl::mathfunc::min {*}$others] $other_mean [tcl::mathfunc::max {*}$others]]
            set skew [format "%.3f" [expr {$own_mean - $other_mean}]]
        } else {
            set other_figures ",,"
            set skew ""
        }
        set line [format "%s,%d,%d,%.3f,%.3f,%.3f,%s,%s" $gate [llength $own] [llength $others] \
            [tcl::mathfunc::min {*}$own] $own_mean [tcl::mathfunc::max {*}$own] $other_figures $skew]
        puts $handle $line
        puts "Gate boundary: $line"
    }
    close $handle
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

# Nets on the clock trunk's routing rule, in the database's order (the pad net first)
proc trunk_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq "core_clk_trunk"} { lappend found $net }
    }
    return $found
}

# A trunk net's wire shapes as {layer x0 y0 x1 y1}, wire segments only, and their outline as the first element
proc trunk_outline {net} {
    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} continue
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    if {![llength $shapes]} { error "[$net getName] has no wire" }
    set outline [lrange [lindex $shapes 0] 1 4]
    foreach shape $shapes {
        lassign $shape - x0 y0 x1 y1
        lassign $outline a0 b0 a1 b1
        set outline [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
    }
    return [list $outline $shapes]
}

# Parts of box a that lie outside box b
proc box_minus {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {$bx0 >= $ax1 || $bx1 <= $ax0 || $by0 >= $ay1 || $by1 <= $ay0} { return [list $a] }
    set parts {}
    if {$by0 > $ay0} { lappend parts [list $ax0 $ay0 $ax1 $by0] }
    if {$by1 < $ay1} { lappend parts [list $ax0 $by1 $ax1 $ay1] }
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$bx0 > $ax0} { lappend parts [list $ax0 $y0 $bx0 $y1] }
    if {$bx1 < $ax1} { lappend parts [list $bx1 $y0 $ax1 $y1] }
    return $parts
}

# Routing obstructions that keep other nets at the trunk rule's spacing from the trunk's real outline
# The router reads a fixed path at the layer's default width, half the trunk's, so it would let another net come
# within the layer's spacing of that narrower shape. Each Metal3 and Metal4 wire of the trunk is therefore ringed by
# obstruction strips a layer width wide, one layer spacing out from the wire's real outline. The strips keep the layer's
# spacing to the trunk as the router sees it, and nothing fits between a strip and the wire, so other nets stay at
# least the rule's spacing away. Strips are cut back by the layer's spacing from the net's own wires on the layer, from
# other trunk nets and from supply shapes: no other net can come there either, since it would break the layer's spacing
# to those shapes.
proc trunk_keepouts {nets} {
    set tech [ord::get_db_tech]
    set keepouts {}
    foreach net $nets {
        set shapes [lindex [trunk_outline $net] 1]
        foreach shape $shapes {
            lassign $shape layer_name x0 y0 x1 y1
            if {$layer_name ni {Metal3 Metal4}} continue
            set layer [$tech findLayer $layer_name]
            set gap [$layer getSpacing]
            set strip [$layer getWidth]
            lassign [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]] ix0 iy0 ix1 iy1
            lassign [list [expr {$ix0 - $strip}] [expr {$iy0 - $strip}] [expr {$ix1 + $strip}] [expr {$iy1 + $strip}]] ox0 oy0 ox1 oy1
            set pieces [list [list $ox0 $oy0 $ix0 $oy1] [list $ix1 $oy0 $ox1 $oy1] [list $ix0 $oy0 $ix1 $iy0] [list $ix0 $iy1 $ix1 $oy1]]
            foreach other [concat $shapes [trunk_neighbours $layer_name [list [expr {$ox0 - $gap}] [expr {$oy0 - $gap}] [expr {$ox1 + $gap}] [expr {$oy1 + $gap}]] $net]] {
                lassign $other other_layer a0 b0 a1 b1
                if {$other_layer ne $layer_name} continue
                set grown [list [expr {$a0 - $gap}] [expr {$b0 - $gap}] [expr {$a1 + $gap}] [expr {$b1 + $gap}]]
                set pieces [concat {*}[lmap piece $pieces {box_minus $piece $grown}]]
            }
            foreach piece $pieces { lappend keepouts [list $layer_name {*}$piece] }
        }
    }
    return [lsort -unique $keepouts]
}

# Shapes on a layer that touch a box: other trunk nets' wire and via shapes and supply shapes, as {layer x0 y0 x1 y1}
proc trunk_neighbours {layer_name box net} {
    set block [ord::get_db_block]
    set found {}
    foreach other [trunk_nets] {
        if {$other eq $net} continue
        foreach shape [trunk_shapes $other] {
            if {[lindex $shape 0] eq $layer_name && [boxes_touch [lrange $shape 1 4] $box]} { lappend found $shape }
        }
    }
    if {![info exists ::trunk_supply_shapes]} {
        set ::trunk_supply_shapes {}
        foreach supply {VDD VSS} {
            foreach swire [[$block findNet $supply] getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia]} {
                        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                        lassign [$sbox getViaXY] vx vy
                        foreach via_box [$via getBoxes] {
                            set layer [[$via_box getTechLayer] getName]
                            if {$layer ni {Metal3 Metal4}} continue
                            lappend ::trunk_supply_shapes [list $layer [expr {$vx + [$via_box xMin]}] [expr {$vy + [$via_box yMin]}] \
                                [expr {$vx + [$via_box xMax]}] [expr {$vy + [$via_box yMax]}]]
                        }
                    } elseif {[[$sbox getTechLayer] getName] in {Metal3 Metal4}} {
                        lappend ::trunk_supply_shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    }
                }
            }
        }
    }
    foreach shape $::trunk_supply_shapes {
        if {[lindex $shape 0] eq $layer_name && [boxes_touch [lrange $shape 1 4] $box]} { lappend found $shape }
    }
    return $found
}

# Boxes that overlap or touch
proc boxes_touch {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# A trunk net's wire and via shapes as {layer x0 y0 x1 y1}
proc trunk_shapes {net} {
    set found {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {![$shape isVia]} {
                lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            set point [odb::dbWirePathShape_point_get $path_shape]
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            foreach box [$via getBoxes] {
                lappend found [list [[$box getTechLayer] getName] [expr {[$box xMin] + [$point x]}] [expr {[$box yMin] + [$point y]}] \
                                    [expr {[$box xMax] + [$point x]}] [expr {[$box yMax] + [$point y]}]]
            }
        }
    }
    return $found
}

# Signature of a net's wire: the checksum of its decoded records, so that a later stage can tell that it is unchanged
proc trunk_signature {net} {
    package require md5
    set wire [$net getWire]
    if {$wire eq "NULL"} { return none }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set text [$net getWireType]
    while {1} {
        set operation [$decoder next]
        switch $operation {
            0 - 1 - 2 - 3 { append text " p [[$decoder getLayer] getName] [$decoder getWireType]" }
            4 { append text " [$decoder getPoint]" }
            5 { append text " [$decoder getPoint_ext]" }
            6 { append text " v [[$decoder getVia] getName]" }
            7 { append text " t [[$decoder getTechVia] getName]" }
            8 { append text " r" }
            9 { append text " i [[[$decoder getITerm] getInst] getName]" }
            10 { append text " b" }
            11 { append text " rule" }
            12 { break }
            default { append text " op$operation" }
        }
    }
    return [string tolower [::md5::md5 -hex $text]]
}

# Whether every path of a net's wire is FIXED, which the router reads as a wire it must keep
proc trunk_fixed {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set paths 0
    while {1} {
        set operation [$decoder next]
        if {$operation == 12} break
        if {$operation <= 3} {
            incr paths
            if {[$decoder getWireType] ne "FIXED"} { return 0 }
        }
    }
    return [expr {$paths > 0}]
}

# Stop if any trunk wire differs from the one that the trunk stage wrote
proc require_trunk_unchanged {stage} {
    global build_dir
    set handle [open $build_dir/reports/8_1_trunk_wires.txt]
    set recorded [dict create {*}[read $handle]]
    close $handle
    set nets [trunk_nets]
    if {[llength $nets] != [dict size $recorded]} {
        error "$stage: [llength $nets] trunk nets, the trunk stage drew [dict size $recorded]"
    }
    foreach net $nets {
        set name [$net getName]
        if {![dict exists $recorded $name]} { error "$stage: trunk net $name was not drawn by the trunk stage" }
        if {[trunk_signature $net] ne [dict get $recorded $name]} { error "$stage: the wire of trunk net $name has changed" }
        if {![trunk_fixed $net]} { error "$stage: a path of trunk net $name is no longer FIXED" }
    }
    puts "$stage: all [llength $nets] trunk nets keep the wires of the trunk stage"
}

# Wire length of the trunk on each layer
proc report_trunk_lengths {nets} {
    set lengths [dict create]
    foreach net $nets {
        foreach shape [lindex [trunk_outline $net] 1] {
            lassign $shape layer x0 y0 x1 y1
            dict incr lengths $layer [expr {max($x1 - $x0, $y1 - $y0)}]
        }
    }
    puts "Trunk: wire length [join [lmap {layer length} $lengths {format "%s %.1f um" $layer [ord::dbu_to_microns $length]}] {, }]"
}
