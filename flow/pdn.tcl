# Power grid: core ring, pad connections, straps, SRAM grids and rails

source [file join [file dirname [info script]] common.tcl]
read_libs slow_1p08V_125C
read_db $build_dir/3_scan.odb
supply_rules
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid with the core ring between core and pads
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width_um -spacings $ring_spacing_um \
    -core_offsets $ring_core_offset_um
# The rails stop at the core's edge. Joined to the ring, each rail's end segment carried part of a pad's feed on
# to the first strap: r22's VSS rails beside the east VSS pad reached 119% of the EM bound there. The ring now feeds
# the grid through the TopMetal1 and TopMetal2 straps alone, and every rail reaches a strap's via stack.
add_pdn_stripe -grid core -layer Metal1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $rail_strap_width_um -pitch $rail_strap_pitch_um \
    -offset [expr {$rail_strap_pitch_um / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width_um -pitch $top_strap_pitch_um \
    -offset [expr {$top_strap_pitch_um / 2}] -extend_to_core_ring

# Double the TopMetal2 straps over the FFT band, where the working sets and the butterfly draw most current
set core_box [[ord::get_db_block] getCoreArea]
set fft_band_top 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {\.(ibuf|fft_[ab])\d\.u_macro$} [$inst getName]]} {
        set fft_band_top [expr {max($fft_band_top, [ord::dbu_to_microns [[$inst getBBox] yMax]] - [ord::dbu_to_microns [$core_box yMin]])}]
    }
}
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width_um -pitch $top_strap_pitch_um \
    -offset $top_strap_pitch_um -number_of_straps [expr {int($fft_band_top / $top_strap_pitch_um)}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps across each SRAM's upright Metal4 supply pins, joined to TopMetal1 above
proc sram_grid {name pattern pitch} {
    global sram_strap_width_um
    set instances {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} { lappend instances [$inst getName] }
    }
    define_pdn_grid -macro -name $name -instances $instances -voltage_domains CORE -halo 2.0
    add_pdn_stripe -grid $name -layer Metal5 -width $sram_strap_width_um -pitch $pitch -offset [expr {$pitch / 2}]
    add_pdn_connect -grid $name -layers {Metal4 Metal5}
    add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}
sram_grid sram_fft {\.(ibuf|fft_[ab])\d\.u_macro$} $fft_sram_strap_pitch_um
sram_grid sram_estimator {\.(tone_map|chan_est|slot_snr)\.u_macro$} $sram_strap_pitch_um

pdngen
pdngen -reset

# Join each core supply pad to its ring conductor
# The ring's north and south sides are TopMetal2, so a pad of the inner conductor's net crosses the outer
# conductor on a TopMetal1 bridge between two via arrays; every other connection is TopMetal2 alone.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set um [ord::microns_to_dbu 1.0]
set width [ord::microns_to_dbu $pad_connection_um]
set clearance [ord::microns_to_dbu 5.0]

# Reach into the pad over its core-side supply pin: the VDD pad's TopMetal2 pin lies 23.5 to 38.5 um
# inside its inner edge, and the VSS pad's TopMetal1 pin 2 to 20 um inside, joined by a via array
set pin_depths [dict create sg13g2_IOPadVdd [ord::microns_to_dbu 40.0] sg13g2_IOPadVss [ord::microns_to_dbu 20.0]]

# Find the conductors of each net on each side from the ring's own shapes
proc ring_conductor {net side} {
    global block core
    set layer [expr {$side in {north south} ? "TopMetal2" : "TopMetal1"}]
    set best ""
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            set outside [switch $side {
                north {expr {[$box yMin] >= [$core yMax]}}
                south {expr {[$box yMax] <= [$core yMin]}}
                west {expr {[$box xMax] <= [$core xMin]}}
                east {expr {[$box xMin] >= [$core xMax]}}
            }]
            set long [expr {$side in {north south} ? [$box xMax] - [$box xMin] > [$core dx] : [$box yMax] - [$box yMin] > [$core dy]}]
            if {$outside && $long} { set best $box }
        }
    }
    if {$best eq ""} { error "No $net ring conductor on the $side side" }
    return [list [$best xMin] [$best yMin] [$best xMax] [$best yMax]]
}

# Shapes of the other net on a layer that a new shape must keep clear of
proc blocked {net layer x1 y1 x2 y2} {
    global block clearance
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    foreach wire [[$block findNet $other] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {[$box xMin] < $x2 + $clearance && [$box xMax] > $x1 - $clearance && [$box yMin] < $y2 + $clearance && [$box yMax] > $y1 - $clearance} {
                return 1
            }
        }
    }
    return 0
}

# Slide a connection along the pad until it clears the other net
proc free_offset {net layer side span_low span_high low_edge high_edge} {
    global width um
    for {set start $span_low} {$start + $width <= $span_high} {incr start [expr {$um / 2}]} {
        if {$side in {north south}} {
            set box [list $start $low_edge [expr {$start + $width}] $high_edge]
        } else {
            set box [list $low_edge $start $high_edge [expr {$start + $width}]]
        }
        if {![blocked $net $layer {*}$box]} { return $start }
    }
    error "No free place for the $net connection on the $side side"
}

proc add_shape {net layer x1 y1 x2 y2} {
    global block tech
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    odb::dbSBox_create $wire [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
}

set connections 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
    set net [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
    set pin_depth [dict get $pin_depths $master]
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    set pad [$inst getBBox]
    set side [expr {[$pad yMin] >= [$core yMax] ? "north" : [$pad yMax] <= [$core yMin] ? "south" : [$pad xMax] <= [$core xMin] ? "west" : "east"}]
    lassign [ring_conductor $net $side] own_x1 own_y1 own_x2 own_y2
    lassign [ring_conductor $other $side] other_x1 other_y1 other_x2 other_y2
    set port_low [expr {($side in {north south} ? [$pad xMin] : [$pad yMin]) + 5 * $um}]
    set port_high [expr {($side in {north south} ? [$pad xMax] : [$pad yMax]) - 5 * $um}]
    switch $side {
        west {
            set start [free_offset $net TopMetal2 $side $port_low $port_high [$pad xMax] $own_x2]
            add_shape $net TopMetal2 [expr {[$pad xMax] - $pin_depth}] $start $own_x2 [expr {$start + $width}]
        }
        east {
            set start [free_offset $net TopMetal2 $side $port_low $port_high $own_x1 [$pad xMin]]
            add_shape $net TopMetal2 $own_x1 $start [expr {[$pad xMin] + $pin_depth}] [expr {$start + $width}]
        }
        north - south {
            set outer [expr {$side eq "north" ? $own_y1 > $other_y1 : $own_y1 < $other_y1}]
            set pad_edge [expr {$side eq "north" ? [$pad yMin] + $pin_depth : [$pad yMax] - $pin_depth}]
            if {$outer} {
                set far [expr {$side eq "north" ? $own_y1 : $own_y2}]
                set near [expr {$side eq "north" ? $own_y2 : $own_y1}]
                set start [free_offset $net TopMetal2 $side $port_low $port_high [expr {min($near, $pad_edge)}] [expr {max($near, $pad_edge)}]]
                add_shape $net TopMetal2 $start [expr {min($far, $pad_edge)}] [expr {$start + $width}] [expr {max($far, $pad_edge)}]
            } else {
                set stub_end [expr {$side eq "north" ? $other_y2 + $clearance : $other_y1 - $clearance}]
                set overlap [expr {$side eq "north" ? $stub_end + 4 * $width / 5 : $stub_end - 4 * $width / 5}]
                set far [expr {$side eq "north" ? $own_y1 : $own_y2}]
                set start [free_offset $net TopMetal1 $side $port_low $port_high [expr {min($far, $overlap)}] [expr {max($far, $overlap)}]]
                add_shape $net TopMetal2 $start [expr {min($stub_end, $pad_edge)}] [expr {$start + $width}] [expr {max($stub_end, $pad_edge)}]
                add_shape $net TopMetal1 $start [expr {min($far, $overlap)}] [expr {$start + $width}] [expr {max($far, $overlap)}]
            }
        }
    }
    incr connections
}
puts "Power grid: $connections pad connections of $pad_connection_um um"

# Add the via arrays where the new shapes meet their net's ring
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name pad_connections -existing
add_pdn_connect -grid pad_connections -layers {TopMetal1 TopMetal2}
pdngen -skip_trim

# Remove the TopVia2 arrays that pdngen drew where a pad or bond pad pin has both top metals
# The kit's cells join their own TopMetal1 and TopMetal2 there, with cuts on another pitch, and an array laid over
# those cuts merges with them into shapes that break TV2.a and TV2.b.
set joined {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] && ![$master isCover]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} continue
        set lower {}
        set upper {}
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            switch [$layer getName] {
                TopMetal1 { lappend lower $box }
                TopMetal2 { lappend upper $box }
            }
        }
        foreach low $lower {
            foreach high $upper {
                set x1 [expr {max([lindex $low 0], [lindex $high 0])}]
                set y1 [expr {max([lindex $low 1], [lindex $high 1])}]
                set x2 [expr {min([lindex $low 2], [lindex $high 2])}]
                set y2 [expr {min([lindex $low 3], [lindex $high 3])}]
                if {$x1 < $x2 && $y1 < $y2} { lappend joined [list [$net getName] $x1 $y1 $x2 $y2] }
            }
        }
    }
}

set doubled {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            if {[[$via getTopLayer] getName] ne "TopMetal2"} continue
            lassign [$box getViaXY] x y
            foreach region $joined {
                lassign $region region_net x1 y1 x2 y2
                if {$region_net eq $net && $x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                    lappend doubled $box
                    break
                }
            }
        }
    }
}
foreach box $doubled { odb::dbSBox_destroy $box }
puts "Power grid: removed [llength $doubled] TopVia2 arrays over [llength $joined] pad pin areas that join both top metals"

write_db $build_dir/4_pdn.odb
