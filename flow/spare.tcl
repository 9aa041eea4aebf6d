# Spare cell clusters

source [file join [file dirname [info script]] common.tcl]
load_stage $build_dir/5_1_stitch.odb slow_1p08V_125C flow
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 3.78]
set site_width [ord::microns_to_dbu 0.48]
lassign $tie_lo tie_master tie_output

# Lay out one cluster in rows of nearly equal width, the widest cells first
set members {}
foreach {kind master count} $spare_cells {
    if {[$db findMaster $master] eq "NULL"} { error "Spare: no master $master" }
    for {set index 0} {$index < $count} {incr index} { lappend members [list $kind$index $master] }
}
set input_count 0
foreach member $members {
    foreach mterm [[$db findMaster [lindex $member 1]] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { incr input_count }
    }
}
set tie_count [expr {($input_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set index 0} {$index < $tie_count} {incr index} { lappend members [list tie$index $tie_master] }
set rows [lrepeat $spare_cluster_rows {}]
set row_widths [lrepeat $spare_cluster_rows 0]
foreach member [lsort -decreasing -integer -index 2 [lmap member $members {
        list {*}$member [[$db findMaster [lindex $member 1]] getWidth]}]] {
    set narrowest 0
    for {set row 1} {$row < $spare_cluster_rows} {incr row} {
        if {[lindex $row_widths $row] < [lindex $row_widths $narrowest]} { set narrowest $row }
    }
    lset rows $narrowest [concat [lindex $rows $narrowest] [list $member]]
    lset row_widths $narrowest [expr {[lindex $row_widths $narrowest] + [lindex $member 2]}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set cluster_height [expr {$spare_cluster_rows * $row_height}]
puts [format "Spare: cluster of %d cells, %d inputs on %d ties, %.2f x %.2f um" [llength $members] $input_count $tie_count \
    [ord::dbu_to_microns $cluster_width] [ord::dbu_to_microns $cluster_height]]

# Collect the free row spans at each row height
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_spans]]

# Keep clusters off the blockages and the core_clk trunk's path from the north gap to the core centre
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set chan_est [[$block findInst u_core.chan_est.u_macro] getBBox]
set slot_snr [[$block findInst u_core.slot_snr.u_macro] getBBox]
set trunk_x [expr {([$chan_est xMax] + [$slot_snr xMin]) / 2}]
set trunk_clearance [ord::microns_to_dbu $spare_trunk_clearance_um]
lappend blocked [list [expr {$trunk_x - $trunk_clearance}] [expr {([$core yMin] + [$core yMax]) / 2 - $trunk_clearance}] \
    [expr {$trunk_x + $trunk_clearance}] [$core yMax]]

# Free x intervals of one row height, less the blocked boxes that cross it
proc free_intervals {y} {
    global row_spans row_height blocked
    set free {}
    foreach span [dict get $row_spans $y] {
        set pieces [list [lrange $span 0 1]]
        foreach box $blocked {
            lassign $box x0 y0 x1 y1
            if {$y1 <= $y || $y0 >= $y + $row_height} continue
            set cut {}
            foreach piece $pieces {
                lassign $piece a b
                if {$x1 <= $a || $x0 >= $b} { lappend cut $piece; continue }
                if {$x0 > $a} { lappend cut [list $a $x0] }
                if {$x1 < $b} { lappend cut [list $x1 $b] }
            }
            set pieces $cut
        }
        lappend free {*}$pieces
    }
    return $free
}

# Intervals common to two lists of intervals
proc intersect_intervals {first second} {
    set common {}
    foreach one $first {
        foreach other $second {
            set a [expr {max([lindex $one 0], [lindex $other 0])}]
            set b [expr {min([lindex $one 1], [lindex $other 1])}]
            if {$b > $a} { lappend common [list $a $b] }
        }
    }
    return $common
}

# Lower left corner of the free cluster site nearest a point, within a radius, or nothing
proc find_site {x y radius} {
    global row_ys row_height cluster_width cluster_height spare_cluster_rows site_width core
    set best {}
    set count [llength $row_ys]
    for {set index 0} {$index + $spare_cluster_rows <= $count} {incr index} {
        set base [lindex $row_ys $index]
        set centre_y [expr {$base + $cluster_height / 2}]
        if {abs($centre_y - $y) > $radius} continue
        if {[lindex $row_ys [expr {$index + $spare_cluster_rows - 1}]] != $base + ($spare_cluster_rows - 1) * $row_height} continue
        set common [free_intervals $base]
        for {set row 1} {$row < $spare_cluster_rows} {incr row} {
            set common [intersect_intervals $common [free_intervals [expr {$base + $row * $row_height}]]]
        }
        foreach interval $common {
            lassign $interval a b
            set a [expr {[$core xMin] + (($a - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
            if {$b - $a < $cluster_width} continue
            set left [expr {max($a, min($x - $cluster_width / 2, $b - $cluster_width))}]
            set left [expr {$a + (($left - $a) / $site_width) * $site_width}]
            set distance [expr {hypot($left + $cluster_width / 2 - $x, $centre_y - $y)}]
            if {$distance <= $radius && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance $left $base]
            }
        }
    }
    return [lrange $best 1 2]
}

# Take a cluster site, keeping the next cluster a gap away
set clusters {}
set gap [ord::microns_to_dbu $spare_gap_um]
proc take_site {site origin} {
    global clusters blocked cluster_width cluster_height gap
    lassign $site x y
    lappend clusters [list $x $y $origin]
    lappend blocked [list [expr {$x - $gap}] [expr {$y - $gap}] [expr {$x + $cluster_width + $gap}] [expr {$y + $cluster_height + $gap}]]
}

# Place the staggered grid, dropping points that SRAMs or blockages cover
set pitch_x [ord::microns_to_dbu $spare_pitch_x_um]
set pitch_y [ord::microns_to_dbu $spare_pitch_y_um]
set snap [ord::microns_to_dbu $spare_grid_snap_um]
set dropped 0
set grid_row 0
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
    set offset [expr {$grid_row % 2 ? $pitch_x / 2 : 0}]
    for {set x [expr {[$core xMin] + $pitch_x / 4 + $offset}]} {$x < [$core xMax]} {incr x $pitch_x} {
        set site [find_site $x $y $snap]
        if {$site eq ""} { incr dropped; continue }
        take_site $site grid
    }
    incr grid_row
}
puts "Spare: [llength $clusters] grid clusters, $dropped grid points under SRAMs or blockages"

# Add a cluster at the registers of each unit where a fix is likeliest
set search [ord::microns_to_dbu $spare_search_um]
foreach {unit patterns} $spare_units {
    set sum_x 0
    set sum_y 0
    set found 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [center $inst] cx cy
                incr sum_x $cx
                incr sum_y $cy
                incr found
                break
            }
        }
    }
    if {!$found} { error "Spare: no register matches the $unit patterns" }
    set site [find_site [expr {$sum_x / $found}] [expr {$sum_y / $found}] $search]
    if {$site eq ""} { error "Spare: no free site within $spare_search_um um of the $unit registers" }
    take_site $site $unit
    puts [format "Spare: %s cluster at %.1f %.1f um, beside %d registers" $unit \
        {*}[lmap value $site {ord::dbu_to_microns $value}] $found]
}

# Distance from every place on the rows to the nearest cluster centre
# Rows are sampled rather than the placed cells, because detailed placement, the tree and the repairs add cells where
# global placement left none (a buffer 198 um from every cluster above ibuf1 in the first trial).
set sample_step [ord::microns_to_dbu $spare_sample_um]
set blockages [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set cells {}
dict for {y spans} $row_spans {
    set centre_y [expr {$y + $row_height / 2}]
    foreach span $spans {
        lassign $span x0 x1
        for {set x [expr {$x0 + $sample_step / 2}]} {$x < $x1} {incr x $sample_step} {
            set free 1
            foreach box $blockages {
                lassign $box a0 b0 a1 b1
                if {$x >= $a0 && $x < $a1 && $centre_y >= $b0 && $centre_y < $b1} { set free 0; break }
            }
            if {$free} { lappend cells [list $x $centre_y] }
        }
    }
}
puts "Spare: [llength $cells] row places sampled every $spare_sample_um um"
proc cluster_centre {cluster} {
    global cluster_width cluster_height
    return [list [expr {[lindex $cluster 0] + $cluster_width / 2}] [expr {[lindex $cluster 1] + $cluster_height / 2}]]
}
set nearest [lrepeat [llength $cells] 1e12]
proc update_nearest {cluster} {
    global cells nearest
    lassign [cluster_centre $cluster] cx cy
    set index 0
    foreach cell $cells {
        set distance [expr {hypot([lindex $cell 0] - $cx, [lindex $cell 1] - $cy)}]
        if {$distance < [lindex $nearest $index]} { lset nearest $index $distance }
        incr index
    }
}
foreach cluster $clusters { update_nearest $cluster }

# Add clusters at the furthest row place until every place is within reach
set reach [ord::microns_to_dbu $spare_reach_um]
set added 0
while {1} {
    set furthest [tcl::mathfunc::max {*}$nearest]
    if {$furthest <= $reach} break
    lassign [lindex $cells [lsearch -exact -real $nearest $furthest]] x y
    set site [find_site $x $y $search]
    if {$site eq ""} { error [format "Spare: no free site within %.0f um of the row place at %.1f %.1f um" $spare_search_um \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] }
    take_site $site reach
    update_nearest [lindex $clusters end]
    incr added
}
puts "Spare: $added clusters added for reach"

# Create each cluster's cells and tie nets; the combinational cells and the ties are kept from every later repair
# The flops stay free of dont_touch, since the tree builder stops on a dont_touch register (ODB-0370). Their pins are
# all on the ties' nets, which are kept, so no repair can reach them.
set kept {}
set kept_nets {}
set plan [open $build_dir/reports/5_2_spare_plan.csv w]
puts $plan "cluster,instance,cell,x_um,y_um,orient,origin"
set number 0
foreach cluster $clusters {
    lassign $cluster left bottom origin
    set prefix [format spare_c%02d $number]
    set ties {}
    for {set index 0} {$index < $tie_count} {incr index} {
        lappend ties [odb::dbNet_create $block ${prefix}_low$index]
    }
    set pin_count 0
    for {set row 0} {$row < $spare_cluster_rows} {incr row} {
        set y [expr {$bottom + $row * $row_height}]
        set orient [lindex [lindex [dict get $row_spans $y] 0] 2]
        set x $left
        foreach member [lindex $rows $row] {
            lassign $member kind master width
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            if {[string match tie* $kind]} {
                [$inst findITerm $tie_output] connect [lindex $ties [string range $kind 3 end]]
                lappend kept $inst
            } else {
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                    $iterm connect [lindex $ties [expr {$pin_count / $spare_tie_fanout}]]
                    incr pin_count
                }
                if {![string match flop* $kind]} { lappend kept $inst }
            }
            puts $plan [format "%d,%s,%s,%.3f,%.3f,%s,%s" $number [$inst getName] $master \
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orient $origin]
            set x [expr {$x + $width}]
        }
    }
    lappend kept_nets {*}$ties
    incr number
}
close $plan

# Join the supplies before the cells are kept, since global connection skips a dont_touch cell
global_connect
foreach inst $kept { $inst setDoNotTouch 1 }
foreach net $kept_nets { $net setDoNotTouch 1 }

# Report the plan's figures
set spare_area 0.0
set cell_area 0.0
set by_cell [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match spare_c* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        dict incr by_cell [$master getName]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set summary [open $build_dir/reports/5_2_spare.txt w]
foreach line [list \
    "clusters [llength $clusters]" \
    {*}[lmap cell [lsort [dict keys $by_cell]] {format "cells %s %d" $cell [dict get $by_cell $cell]}] \
    [format "spare_area_um2 %.1f" $spare_area] \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "share_of_cells_pct %.2f" [expr {100 * $spare_area / $cell_area}]] \
    [format "share_of_core_pct %.3f" [expr {100 * $spare_area / $core_area}]] \
    [format "largest_distance_um %.1f" [ord::dbu_to_microns [expr {int([tcl::mathfunc::max {*}$nearest])}]]]] {
    puts $summary $line
    puts "Spare: $line"
}
close $summary

write_db $build_dir/5_2_spare.odb
