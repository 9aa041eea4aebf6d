# Clock trunk drawn on its routing rule before the signal route, and held fixed
#
# The trunk nets are the nets that carry the core_clk_trunk rule: the pad net, the trunk buffers' nets and the tap net.
# Routed by the detailed router, their access to
# every buffer pin came out at the layer's minimum width on Metal2 (the router tapers a ruled net near its pins), and
# widening it afterwards failed wherever a signal wire already ran beside it (r16, r19, r21). Here each trunk net is
# drawn before any signal wire exists:
#
# - a via stack from each Metal1 pin up to Metal3, with no Metal2 wire: the stack's Metal2 landing is a 0.38 um
#   square (the layer's minimum area), so Metal2 stays free for the cells' own pin access;
# - Metal3 across (the layer runs east and west) and Metal4 up and down (north and south), every wire at the rule's
#   width, twice the layer's minimum;
# - the rule's spacing to every other trunk net, to the supply grid and to macros and pads, checked here shape by shape.
#
# Metal2 to Metal5 have one sheet resistance in the kit's technology view, so the upper layers cost the trunk no delay.
# The wires' paths are FIXED, so that neither the router's repair passes nor the ECO redraw them, and the routing stage, the
# ECO and the final stage compare each trunk net's wire with the one written here. The router reads a fixed path at the
# layer's default width, so a routing obstruction over each trunk wire on Metal3 and Metal4, one layer spacing wider on
# each side, keeps other nets at the rule's spacing from the real outline. The final stage removes these obstructions.

source [file join [file dirname [info script]] common.tcl]
read_db $build_dir/8_grt.odb
set_routing
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set um [ord::microns_to_dbu 1.0]

# Trunk nets in order from the pad
set trunk [trunk_nets]
if {![llength $trunk]} { error "Trunk: no net carries the trunk rule" }
puts "Trunk: [llength $trunk] nets: [join [lmap net $trunk {$net getName}] {, }]"
set trunk_names [dict create {*}[concat {*}[lmap net $trunk {list [$net getName] 1}]]]
foreach net $trunk {
    if {[$net getWire] ne "NULL"} { error "Trunk: [$net getName] is already routed" }
}
set rule [[lindex $trunk 0] getNonDefaultRule]
set metal1 [$tech findLayer Metal1]
set metal2 [$tech findLayer Metal2]
set metal3 [$tech findLayer Metal3]
set metal4 [$tech findLayer Metal4]
# The drawing keeps the rule's spacing between real outlines on every layer. Metal2 holds only the stacks' landings.
foreach layer [list $metal2 $metal3 $metal4] {
    set layer_rule [$rule getLayerRule $layer]
    set width([$layer getName]) [$layer_rule getWidth]
    set keep_clear([$layer getName]) [$layer_rule getSpacing]
}
set spacing(Metal3) [[$rule getLayerRule $metal3] getSpacing]

# The stack: Via1 with a Metal2 landing of the layer's minimum area, then Via2 and Via3 from the kit
# Via1's Metal1 enclosure (0.21 by 0.29 um) must lie inside the pin, so the pin's own outline bounds the new Metal1.
set via1 [$block findVia trunk_via1_pad]
if {$via1 eq "NULL"} {
    set via1 [odb::dbVia_create $block trunk_via1_pad]
    set pad_half [expr {int(ceil(sqrt([$metal2 getArea] * $um * $um) / 2.0 / 5.0)) * 5}]
    odb::dbBox_create $via1 $metal1 -105 -145 105 145
    odb::dbBox_create $via1 [$tech findLayer Via1] -95 -95 95 95
    odb::dbBox_create $via1 $metal2 -$pad_half -$pad_half $pad_half $pad_half
}
set pad_half [expr {[[lindex [lmap box [$via1 getBoxes] {expr {[$box getTechLayer] eq $metal2 ? $box : [continue]}}] 0] xMax]}]
set via2 [$tech findVia Via2_s]
set via3 [$tech findVia Via3_s]
set enclosure_x 105
set enclosure_y 145
puts [format "Trunk: Metal2 landing %.2f um square, wires %.2f um on Metal3 and Metal4, %.2f um from other shapes" \
    [expr {2.0 * $pad_half / $um}] [expr {double($width(Metal3)) / $um}] [expr {double($spacing(Metal3)) / $um}]]

# Shapes that a trunk wire must keep the rule's spacing from: supply wires, macros, pads and blockages
# Each entry is {layer net x0 y0 x1 y1}; a macro or a pad blocks Metal2 to Metal4 over its outline.
set obstacles {}
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                foreach via_box [$via getBoxes] {
                    set layer [[$via_box getTechLayer] getName]
                    if {$layer ni {Metal2 Metal3 Metal4}} continue
                    lassign [$box getViaXY] vx vy
                    lappend obstacles [list $layer $supply [expr {$vx + [$via_box xMin]}] [expr {$vy + [$via_box yMin]}] \
                        [expr {$vx + [$via_box xMax]}] [expr {$vy + [$via_box yMax]}]]
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni {Metal2 Metal3 Metal4}} continue
            lappend obstacles [list $layer $supply [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isPad]} continue
    set box [$inst getBBox]
    foreach layer {Metal2 Metal3 Metal4} {
        lappend obstacles [list $layer [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach layer {Metal2 Metal3 Metal4} {
        lappend obstacles [list $layer blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
puts "Trunk: [llength $obstacles] supply, macro, pad and blockage shapes to keep clear of"

# Gap between two boxes, zero when they touch or overlap
proc gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
    set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
    return [expr {hypot($dx, $dy)}]
}

# Box of a wire from one point to another at a width, with half the width beyond each end
proc wire_box {x0 y0 x1 y1 width} {
    set half [expr {$width / 2}]
    return [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
}

# Access points on a buffer's Metal1 pin: points where Via1's Metal1 enclosure lies inside one pin rectangle,
# a quarter of a Metal3 track apart
proc access_points {iterm} {
    global enclosure_x enclosure_y metal1
    set step 105
    set points {}
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {$layer ne $metal1} continue
        set x0 [expr {[$rect xMin] + $enclosure_x}]
        set x1 [expr {[$rect xMax] - $enclosure_x}]
        set y0 [expr {[$rect yMin] + $enclosure_y}]
        set y1 [expr {[$rect yMax] - $enclosure_y}]
        if {$x0 > $x1 || $y0 > $y1} continue
        for {set x $x0} {$x <= $x1} {incr x $step} {
            for {set y $y0} {$y <= $y1} {incr y $step} { lappend points [list $x $y] }
            lappend points [list $x $y1]
        }
        for {set y $y0} {$y <= $y1} {incr y $step} { lappend points [list $x1 $y] }
        lappend points [list $x1 $y1]
    }
    return [lsort -unique $points]
}

# The pad's Metal3 pin is reached from below the pad: a Metal3 stub down to a Via3 clear of the pad's edge
proc pad_access {iterm} {
    global metal3 um
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {$layer ne $metal3} continue
        set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
        set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
        set inst_box [[$iterm getInst] getBBox]
        if {[$rect yMin] != [$inst_box yMin]} { error "Trunk: the pad pin [[$iterm getMTerm] getName] is not on the pad's south edge" }
        return [list $x $y [expr {[$rect yMin] - $um}]]
    }
    error "Trunk: the pad pin has no Metal3 shape"
}

# Shapes drawn so far, each {layer net x0 y0 x1 y1}
set drawn {}

# Find the first shape of another net closer than the rule's spacing
# A pad that the net connects to is no obstacle to the stub that reaches into its pin.
proc clash {shapes net local} {
    global keep_clear
    set own [list [$net getName]]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} { lappend own [[$iterm getInst] getName] }
    }
    foreach shape $shapes {
        lassign $shape layer box
        set needed $keep_clear($layer)
        foreach other [dict get $local $layer] {
            lassign $other - other_net
            if {$other_net in $own} continue
            if {[gap $box [lrange $other 2 5]] < $needed} { return [list $layer $other_net] }
        }
    }
    return ""
}

# Pieces and shapes of one end of a connection: its stack (or the pad's stub) and its Metal3 leg to a column
proc end_pieces {point column} {
    global width pad_half
    lassign $point x y kind stub_y
    set pieces {}
    set shapes {}
    if {$kind eq "pad"} {
        lappend pieces [list wire Metal3 $x $stub_y $x $y 0]
        lappend shapes [list Metal3 [list [expr {$x - $width(Metal3) / 2}] [expr {$stub_y - $width(Metal3) / 2}] \
                                          [expr {$x + $width(Metal3) / 2}] $y]]
        set y $stub_y
    } else {
        lappend pieces [list stack $x $y]
        lappend shapes [list Metal2 [list [expr {$x - $pad_half}] [expr {$y - $pad_half}] [expr {$x + $pad_half}] [expr {$y + $pad_half}]]]
    }
    if {$column != $x} { lappend pieces [list wire Metal3 $x $y $column $y] }
    lappend shapes [list Metal3 [wire_box $x $y $column $y $width(Metal3)]]
    lappend pieces [list via3 $column $y]
    return [list $pieces $shapes $y]
}

# Pieces of one connection: its two ends and the Metal4 column between them
proc connection_pieces {start end column} {
    global width
    lassign [end_pieces $start $column] start_pieces - top
    lassign [end_pieces $end $column] end_pieces - bottom
    return [concat $start_pieces [list [list wire Metal4 $column $top $column $bottom]] [lreverse $end_pieces]]
}

# Metal4 columns on the layer's tracks within 12 um of either end of a connection
set column_pitch [$metal4 getPitch]
proc columns {x0 x1} {
    global column_pitch um
    set found {}
    foreach x [list $x0 $x1] {
        set low [expr {($x - 12 * $um) / $column_pitch * $column_pitch}]
        for {set column $low} {$column <= $x + 12 * $um} {incr column $column_pitch} { lappend found $column }
    }
    return [lsort -unique -integer $found]
}

# Route one driver to one load: the shortest clean choice of access points and column
# Each end's stack and leg, and each column's Metal4 run, is checked once and remembered.
proc route_connection {net driver load} {
    global drawn um width
    if {[[[$driver getInst] getMaster] isPad]} {
        lassign [pad_access $driver] px py stub_y
        set starts [list [list $px $py pad $stub_y]]
    } else {
        set starts [access_points $driver]
    }
    set ends [access_points $load]
    if {![llength $starts] || ![llength $ends]} { error "Trunk: no access point on [[$driver getInst] getName] or [[$load getInst] getName]" }

    # Shapes of other nets in reach of this connection, by layer
    set xs [concat [lmap point $starts {lindex $point 0}] [lmap point $ends {lindex $point 0}]]
    set ys [concat [lmap point $starts {lindex $point 1}] [lmap point $ends {lindex $point 1}]]
    set reach [expr {15 * $um}]
    set region [list [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [expr {[tcl::mathfunc::min {*}$ys] - $reach}] \
                     [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [expr {[tcl::mathfunc::max {*}$ys] + $reach}]]
    set local [dict create Metal2 {} Metal3 {} Metal4 {}]
    foreach other [concat $::obstacles $drawn] {
        if {[gap [lrange $other 2 5] $region] == 0} { dict lappend local [lindex $other 0] $other }
    }

    set choices {}
    foreach start $starts {
        lassign $start sx sy kind stub_y
        set top [expr {$kind eq "pad" ? $stub_y : $sy}]
        foreach end $ends {
            lassign $end ex ey
            # Two Via3 cuts on one column need room between them
            if {abs($top - $ey) < 0.6 * $um} continue
            foreach column [columns $sx $ex] {
                lappend choices [list [expr {abs($sx - $column) + abs($column - $ex) + abs($top - $ey)}] $start $end $column]
            }
        }
    }
    set end_clean [dict create]
    set column_clean [dict create]
    foreach choice [lsort -integer -index 0 $choices] {
        lassign $choice cost start end column
        set clean 1
        foreach point [list $start $end] {
            set key [list $point $column]
            if {![dict exists $end_clean $key]} {
                lassign [end_pieces $point $column] - shapes
                dict set end_clean $key [expr {[clash $shapes $net $local] eq ""}]
            }
            if {![dict get $end_clean $key]} { set clean 0; break }
        }
        if {!$clean} continue
        lassign [end_pieces $start $column] - start_shapes top
        lassign [end_pieces $end $column] - end_shapes bottom
        set key [list $column $top $bottom]
        if {![dict exists $column_clean $key]} {
            set run [list [list Metal4 [wire_box $column $top $column $bottom $width(Metal4)]]]
            dict set column_clean $key [expr {[clash $run $net $local] eq ""}]
        }
        if {![dict get $column_clean $key]} continue
        set shapes [concat $start_shapes [list [list Metal4 [wire_box $column $top $column $bottom $width(Metal4)]]] $end_shapes]
        foreach shape $shapes {
            lassign $shape layer box
            lappend drawn [list $layer [$net getName] {*}$box]
        }
        puts [format "Trunk: %s from %s/%s to %s/%s on column x %.2f um, %.1f um" [$net getName] \
            [[$driver getInst] getName] [[$driver getMTerm] getName] [[$load getInst] getName] [[$load getMTerm] getName] \
            [expr {double($column) / $um}] [expr {double($cost) / $um}]]
        return [connection_pieces $start $end $column]
    }
    error "Trunk: no clean route for [$net getName] to [[$load getInst] getName] among [llength $choices] choices"
}

# Route every trunk net, driver to each load
set net_pieces [dict create]
foreach net $trunk {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads] || [llength [$net getBTerms]]} { error "Trunk: [$net getName] has no single driver and loads" }
    set pieces {}
    foreach load $loads { lappend pieces {*}[route_connection $net $driver $load] }
    dict set net_pieces [$net getName] $pieces
}

# Write the wires, each piece a path of its own on the rule, all FIXED
proc write_wire {net pieces} {
    global tech rule via1 via2 via3 metal1 metal3
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach piece $pieces {
        switch [lindex $piece 0] {
            wire {
                lassign $piece - layer_name x0 y0 x1 y1 end_ext
                set layer [$tech findLayer $layer_name]
                $encoder newPath $layer FIXED [$rule getLayerRule $layer]
                $encoder addPoint $x0 $y0
                if {$end_ext ne ""} { $encoder addPoint $x1 $y1 $end_ext } else { $encoder addPoint $x1 $y1 }
            }
            stack {
                lassign $piece - x y
                $encoder newPath $metal1 FIXED [$rule getLayerRule $metal1]
                $encoder addPoint $x $y
                $encoder addVia $via1
                $encoder addTechVia $via2
            }
            via3 {
                lassign $piece - x y
                $encoder newPath $metal3 FIXED [$rule getLayerRule $metal3]
                $encoder addPoint $x $y
                $encoder addTechVia $via3
            }
        }
    }
    $encoder end
    # The net counts as routed (the antenna checker builds a wire from the guides for any other net and fails on a net
    # that has one, ANT-0016); its paths are FIXED, which is what the router reads as fixed
    $net setWireType ROUTED
}
dict for {name pieces} $net_pieces {
    write_wire [$block findNet $name] $pieces
}

# Keep other nets at the rule's spacing: obstruction strips around each Metal3 and Metal4 wire
set keepouts [trunk_keepouts $trunk]
foreach keepout $keepouts {
    lassign $keepout layer_name x0 y0 x1 y1
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
}
puts "Trunk: [llength $keepouts] obstruction strips on Metal3 and Metal4 around the trunk wires"

# Check: every trunk net whole, no antenna violation, and no DRC marker of the router's checker around the trunk
set trunk_access_stage 8_1_trunk
source $flow_dir/trunk_access.tcl
if {[llength $stubs]} { error "Trunk: [llength $stubs] tapered segments in the drawn trunk" }
if {$open_nets} { error "Trunk: $open_nets trunk nets are not joined into one piece" }
# Each trunk net climbs from every pin to one Metal4 wire, so the driver's diffusion joins each gate's metal when
# Metal4 is made; the routing stage checks again once every net is routed
set antenna_nets 0
foreach net $trunk {
    incr antenna_nets [check_antennas -net [$net getName]]
}
if {$antenna_nets} { error "Trunk: $antenna_nets trunk nets break the antenna rule" }
puts "Trunk: no trunk net breaks the antenna rule"
set markers {}
foreach net $trunk {
    set outline [lindex [trunk_outline $net] 0]
    lassign $outline x0 y0 x1 y1
    set box [list [expr {$x0 - 2 * $um}] [expr {$y0 - 2 * $um}] [expr {$x1 + 2 * $um}] [expr {$y1 + 2 * $um}]]
    lappend markers {*}[drc_in_box $box $build_dir/reports/8_1_trunk_drc.rpt]
}
set markers [lsort -unique $markers]
puts "Trunk: [llength $markers] markers of the router's checker around the trunk"
foreach marker $markers { puts "Trunk: marker $marker" }
if {[llength $markers]} {
    write_db $build_dir/8_1_trunk_failed.odb
    error "Trunk: the drawn trunk has checker markers; the drawing is in 8_1_trunk_failed.odb"
}

# Record the wires that the later stages must keep
set handle [open $build_dir/reports/8_1_trunk_wires.txt w]
foreach net $trunk {
    puts $handle "[$net getName] [trunk_signature $net]"
}
close $handle
report_trunk_lengths $trunk
write_db $build_dir/8_1_trunk.odb
