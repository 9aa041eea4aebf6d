# Metal-only revision: logic on spare cells

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
read_db $base_dir/$design_name.odb
set block [ord::get_db_block]
set report [open $eco_dir/reports/1_patch.txt w]

proc say {message} {
    puts "Patch: $message"
    puts $::report $message
}

proc microns {value} {
    return [expr {$value / double([$::block getDbUnitsPerMicron])}]
}

# One instance of a pattern on a given master kind
proc find_register {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "Patch: $pattern matches [llength $found] registers"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "Patch: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "Patch: net [$net getName] has no cell driver"
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

# Driver of a net through buffers, which repair may have put after a gate
proc logic_driver {net} {
    set inst [driver $net]
    while {[string match sg13g2_buf_* [master_of $inst]]} {
        set inst [driver [pin_net $inst A]]
    }
    return $inst
}

# Whether a net reaches a cell through at most a few inverters and buffers
proc reaches {net target depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {$inst eq $target} { return 1 }
        if {$depth > 0 && [regexp {^sg13g2_(inv|buf)_} [master_of $inst]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches [$out getNet] $target [expr {$depth - 1}]]} { return 1 }
            }
        }
    }
    return 0
}

# Find the tracker's taps
set open_reg [find_register $eco_tracker_open]
set running_reg [find_register $eco_tracker_running]
set truncated_reg [find_register $eco_tracker_truncated]
set full_reg [find_register $eco_fifo_full]

set taps [dict create]
dict set taps running [pin_net $running_reg Q]
dict set taps truncation [pin_net $truncated_reg D]
set truncation_inverter [driver [dict get $taps truncation]]
if {![string match sg13g2_inv_* [master_of $truncation_inverter]]} {
    error "Patch: the truncated register's D is driven by [master_of $truncation_inverter], not an inverter"
}
dict set taps truncation_n [pin_net $truncation_inverter A]
set report_gate [driver [dict get $taps truncation_n]]
foreach net [input_nets $report_gate] {
    set source [driver $net]
    if {[string match sg13g2_inv_* [master_of $source]] && [pin_net $source A] eq [dict get $taps running]} {
        dict set taps running_n $net
    }
}

# Take packet_end from the clear term of packet_open, the input that does not also reach the truncation report
set open_gate [driver [pin_net $open_reg D]]
set clear_gate [driver [pin_net $open_gate A2]]
foreach net [input_nets $clear_gate] {
    if {![reaches $net $report_gate 3]} { dict set taps packet_end_n $net }
}

# Take the full compare's per-bit differences
set compare [logic_driver [pin_net $full_reg D]]
if {![string match sg13g2_nor4_* [master_of $compare]]} {
    error "Patch: the full flag's compare ends in [master_of $compare], not a NOR4"
}
set low {}
foreach net [input_nets $compare] {
    set source [driver $net]
    set sources [lmap input [input_nets $source] {master_of [driver $input]}]
    if {[string match sg13g2_nand2_* [master_of $source]] && [llength [lsearch -all -glob $sources sg13g2_xor2_*]] == 2} {
        lassign [input_nets $source] top_first top_second
        dict set taps top_first $top_first
        dict set taps top_second $top_second
    } else {
        lappend low $net
    }
}
set low [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $low]
foreach key {low_first low_second low_third} net $low { dict set taps $key $net }
foreach key {running running_n truncation truncation_n packet_end_n top_first top_second low_first low_second low_third} {
    if {![dict exists $taps $key] || [dict get $taps $key] eq ""} {
        error "Patch: tap $key not found"
    }
    say [format "tap %-13s %s" $key [[dict get $taps $key] getName]]
}

# Anchors of the new logic
set anchors [dict create compare [center $compare] tracker [center $open_reg]]
set used [dict create]

# Free spares of each kind
set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_c\d+_([a-z]+)\d+$} [$inst getName] -> kind]} {
        dict lappend spares $kind $inst
    }
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [microns [expr {hypot($ax - $bx, $ay - $by)}]]
}

# Metal2 shapes of the base's nets near the anchors, bucketed by 10 um
# Every other net stays where it is, so a spare pin under another net's Metal2 may have no access left. Such a spare is
# passed over for the next nearest of its kind. The nets on the candidate's own pins do not count, since they are
# drawn again.
set bucket_size [expr {10 * [$block getDbUnitsPerMicron]}]
set margin [expr {300 * [$block getDbUnitsPerMicron]}]
set xs [lmap anchor [dict values $anchors] {lindex $anchor 0}]
set ys [lmap anchor [dict values $anchors] {lindex $anchor 1}]
set region [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                 [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set metal2 [dict create]
set spacing [[[ord::get_db_tech] findLayer Metal2] getSpacing]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach shape [trunk_shapes $net] {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ne "Metal2" || $x1 < [lindex $region 0] || $x0 > [lindex $region 2] || $y1 < [lindex $region 1] || $y0 > [lindex $region 3]} continue
        set entry [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}] [$net getName]]
        for {set bx [expr {($x0 - $spacing) / $bucket_size}]} {$bx <= ($x1 + $spacing) / $bucket_size} {incr bx} {
            for {set by [expr {($y0 - $spacing) / $bucket_size}]} {$by <= ($y1 + $spacing) / $bucket_size} {incr by} {
                dict lappend metal2 $bx,$by $entry
            }
        }
    }
}

# Smallest share of a pin's outline left open by other nets' Metal2, widened by the spacing, on a 50 nm grid
proc pin_open_share {inst pins} {
    set step [expr {[$::block getDbUnitsPerMicron] / 20}]
    set worst 1.0
    set own {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend own [[$iterm getNet] getName] }
    }
    foreach pin $pins {
        set box [[$inst findITerm $pin] getBBox]
        set near {}
        for {set bx [expr {[$box xMin] / $::bucket_size}]} {$bx <= [$box xMax] / $::bucket_size} {incr bx} {
            for {set by [expr {[$box yMin] / $::bucket_size}]} {$by <= [$box yMax] / $::bucket_size} {incr by} {
                if {[dict exists $::metal2 $bx,$by]} { lappend near {*}[dict get $::metal2 $bx,$by] }
            }
        }
        set open 0
        set total 0
        for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
            for {set y [expr {[$box yMin] + $step / 2}]} {$y < [$box yMax]} {incr y $step} {
                incr total
                set free 1
                foreach entry $near {
                    lassign $entry x0 y0 x1 y1 name
                    if {$name in $own} continue
                    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                        set free 0
                        break
                    }
                }
                incr open $free
            }
        }
        if {$total} { set worst [expr {min($worst, double($open) / $total)}] }
    }
    return $worst
}

proc take_spare {kind anchor pins} {
    set candidates {}
    foreach inst [dict get $::spares $kind] {
        set excluded 0
        foreach pattern $::eco_excluded_spares {
            if {[string match $pattern [$inst getName]]} { set excluded 1 }
        }
        if {!$excluded} { lappend candidates [list [distance [center $inst] $anchor] $inst] }
    }
    set best ""
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate d inst
        set open [pin_open_share $inst $pins]
        if {$open >= $::eco_pin_open_share} {
            set best $inst
            break
        }
        say [format "pass over %-17s %5.1f um away, a pin %.0f%% open under other nets' Metal2" [$inst getName] $d [expr {100 * $open}]]
    }
    if {$best eq ""} { error "Patch: no free spare of kind $kind with its pins open" }
    dict set ::spares $kind [lsearch -all -inline -not -exact [dict get $::spares $kind] $best]
    return $best
}

# Nets whose wiring the route stage redraws
set changed [dict create]
proc mark_changed {net} {
    dict set ::changed [$net getName] $net
}

# Clock and reset nets are dont_touch; a join lifts the mark for its one connection and puts it back
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        mark_changed $old
        $iterm disconnect
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    mark_changed $net
}

proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# Point of an anchor: a named place, an earlier row's spare, or the midpoint of two anchors
proc anchor_point {anchor} {
    if {[regexp {^(\w+)\+(\w+)$} $anchor -> first second]} {
        lassign [anchor_point $first] ax ay
        lassign [anchor_point $second] bx by
        return [list [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]]
    }
    if {[dict exists $::anchors $anchor]} { return [dict get $::anchors $anchor] }
    if {[dict exists $::used $anchor]} { return [center [dict get $::used $anchor]] }
    error "Patch: anchor $anchor names no place and no earlier row"
}

# Release the spares that the revision uses from dont_touch, and their tie nets with them
foreach {name kind anchor pins output} $eco_logic {
    set out_pin [expr {$kind eq "flop" ? "Q" : ($kind in {mux buf} ? "X" : "Y")}]
    set connected [list $out_pin {*}[dict keys $pins]]
    if {$kind eq "flop"} { lappend connected CLK RESET_B }
    set inst [take_spare $kind [anchor_point $anchor] $connected]
    dict set used $name $inst
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { [$iterm getNet] setDoNotTouch 0 }
    }
}


# Connect the new logic
foreach {name kind anchor pins output} $eco_logic {
    set inst [dict get $used $name]
    foreach {pin source} $pins {
        set net [expr {[dict exists $taps $source] ? [dict get $taps $source] : [net_named $source]}]
        rewire $inst $pin $net
    }
    set out_pin [expr {$kind eq "flop" ? "Q" : ($kind in {mux buf} ? "X" : "Y")}]
    set net [expr {[dict exists $taps $output] ? [dict get $taps $output] : [net_named $output]}]
    rewire $inst $out_pin $net
    set d [distance [center $inst] [anchor_point $anchor]]
    say [format "cell %-15s %-17s %-18s %6.1f um from the %s anchor" $name [$inst getName] [master_of $inst] $d $anchor]
}

# Feed the truncation report's inverter from the revision's multiplexer
rewire $truncation_inverter A [net_named eco_truncation_n]
say "[$truncation_inverter getName] ([master_of $truncation_inverter]) now inverts eco_truncation_n"

# Clock and reset leaves
# A spare flop joins a net of the tracker's own branch: a net below the buffer that drives the tracker's net, or
# failing that up to three levels further up, with no clock gate up to the root. A clock pin joins only a net that
# clocks registers, at the tree's last level, so that its insertion matches the tracker's. Each net keeps at most eco_max_loads.
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc branch_leaves {leaf levels} {
    set top $leaf
    for {set level 0} {$level < $levels} {incr level} {
        set top [pin_net [driver $top] A]
    }
    set nets [list $top]
    set found [list $top]
    for {set level 0} {$level < $levels} {incr level} {
        set below {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^sg13g2_(buf|inv)_} [master_of $inst]]} continue
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend below [$out getNet] }
                }
            }
        }
        set nets [lsort -unique $below]
        lappend found {*}$nets
    }
    return [lsort -unique $found]
}

# Whether a net clocks registers, as the tree's last level does
proc leaf_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_sdf* [master_of [$iterm getInst]]]} { return 1 }
    }
    return 0
}

proc gated {net} {
    set steps 0
    while {$net ne "NULL" && [incr steps] < 64} {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
        }
        if {$source eq ""} { return 0 }
        if {[string match *lgcp* [master_of $source]]} { return 1 }
        if {![regexp {^sg13g2_(buf|inv)_} [master_of $source]]} { return 0 }
        set net [[$source findITerm A] getNet]
    }
    return 1
}

proc join_leaf {flop pin home} {
    set best ""
    set best_distance 1e12
    foreach levels {1 2 3 4} {
        foreach net [branch_leaves $home $levels] {
            if {[load_count $net] >= $::eco_max_loads || [gated $net] || ($pin eq "CLK" && ![leaf_net $net])} continue
            set d [distance [center [driver $net]] [center $flop]]
            if {$d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} { error "Patch: no leaf of [$home getName]'s branch has room for [$flop getName]/$pin" }
    rewire $flop $pin $best
    say [format "join %-17s %-7s to %-36s %d loads, driver %.1f um away" [$flop getName] $pin [$best getName] [load_count $best] $best_distance]
}

set clock_home [pin_net $open_reg CLK]
set reset_home [pin_net $open_reg RESET_B]
foreach {name kind anchor pins output} $eco_logic {
    if {$kind ne "flop"} continue
    set flop [dict get $used $name]
    join_leaf $flop CLK $clock_home
    join_leaf $flop RESET_B $reset_home
}

# Count every changed net's loads again, and drop the wiring that the route stage draws anew
set over 0
dict for {name net} $changed {
    if {[$net getSigType] eq "SIGNAL" && [load_count $net] > 8} {
        say "over the fanout limit: $name [load_count $net] loads"
        incr over
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
if {$over} { error "Patch: $over nets over the fanout limit" }
set handle [open $eco_dir/reports/1_patch_changed_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] "\n"]
close $handle
# Reach of each used spare: the furthest pin on any of its nets, in Manhattan distance between cell centres
set handle [open $eco_dir/reports/1_patch_fit.csv w]
puts $handle "logic,instance,cluster,furthest_pin,furthest_um"
foreach {name kind anchor pins output} $eco_logic {
    set inst [dict get $used $name]
    lassign [center $inst] x y
    set furthest 0.0
    set far_pin ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match spare_c*_low* [$net getName]]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [center [$other getInst]] ox oy
            set d [microns [expr {abs($ox - $x) + abs($oy - $y)}]]
            if {$d > $furthest} {
                set furthest $d
                set far_pin "[[$other getInst] getName]/[[$other getMTerm] getName]"
            }
        }
    }
    regexp {^spare_c(\d+)_} [$inst getName] -> cluster
    puts $handle [format "%s,%s,%s,%s,%.1f" $name [$inst getName] $cluster $far_pin $furthest]
}
close $handle

set handle [open $eco_dir/reports/1_patch_spares.csv w]
puts $handle "logic,instance,cell,x_um,y_um"
foreach {name kind anchor pins output} $eco_logic {
    set inst [dict get $used $name]
    lassign [center $inst] x y
    puts $handle [format "%s,%s,%s,%.3f,%.3f" $name [$inst getName] [master_of $inst] [microns $x] [microns $y]]
}
close $handle
say "[expr {[llength $eco_logic] / 5}] spares used, [dict size $changed] nets changed"

# Write the patched database and netlist
write_db $eco_dir/1_patch.odb
write_verilog $eco_dir/1_patch.v
close $report
puts "Patch: $eco_dir/1_patch.odb"
