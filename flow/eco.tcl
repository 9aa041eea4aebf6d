# Routed-database ECO on sign-off parasitics

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_repair_corners $build_dir/9_route.odb flow
set_dont_use $dont_use
set block [ord::get_db_block]

# Read the sign-off command's extraction of the routed layout, a file per corner
set spef_dir $::env(ECO_SPEF_DIR)
foreach corner $repair_corners {
    read_spef -corner $corner [file join $spef_dir $corner.spef]
}

proc report_state {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "ECO %s: setup WNS %.3f ns, hold WNS %.3f ns" $label $setup $hold]
    puts "ECO $label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
report_state before
report_tns -digits 3

# Record each cell and the pins of each net, to find what the repair touched
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [join [lsort $pins] " "]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before_nets [$net getName] [net_pins $net]
}

# Upsize the leaf buffers whose sinks miss the clock slew target on the extraction
# The global-route stage sizes them on its own estimate. In r23 that read the sinks of clock_leaf_5023447 under its
# 0.18 ns, while the extraction gave 0.245 ns at the slow corner and 0.163 ns at typical, over the 0.150 ns limit there.
# At 0.21 ns here the typical slew stays near 0.14 ns by that pin's ratio. Buffers on ruled nets are left alone.
set eco_clock_slew_ns 0.21
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_upsized 0
foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|clock_leaf)} [$inst getName]]} continue
    set size [lsearch $buffer_sizes [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $buffer_sizes] - 1} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {[$input getNonDefaultRule] ne "NULL" || [$output getNonDefaultRule] ne "NULL"} continue
    set worst 0.0
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $eco_clock_slew_ns} continue
    set larger [lindex $buffer_sizes [expr {$size + 1}]]
    $inst swapMaster [[ord::get_db] findMaster $larger]
    puts [format "ECO: %s upsized to %s, sinks at %.3f ns" [$inst getName] $larger $worst]
    incr clock_upsized
}
puts [format "ECO: %d clock buffers upsized over %.3f ns" $clock_upsized $eco_clock_slew_ns]

# Keep the clock trees out of the rest of the ECO
# Beyond the leaf sizing above, the trees and the trunk are sized in the clock-tree and global-route stages. Their
# nets carry a routing rule and a balance that a reroute here would break, as the trunk's opens after the r12 ECO
# showed.
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [regexp {^(core_clk_|clknet_|clock_)} [$net getName]]} {
        lappend clock_nets [$net getName]
    }
}
set clock_cells [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|clock_split|clock_leaf|core_clk_)} [$inst getName]] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        dict set clock_cells [$inst getName] 1
    }
}
set_dont_touch [get_nets $clock_nets]
set_dont_touch [get_cells [dict keys $clock_cells]]
puts "ECO: [llength $clock_nets] clock nets and [dict size $clock_cells] clock cells left alone"

# Upsize the drivers of slew and load misses
# repair_design would buffer these nets, and a new net has no wire estimate on extracted parasitics (RSZ-0075), so
# its buffers come out weak; a larger driver needs no new wire.
proc upsize_driver {pin_name} {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        if {[dict exists $::clock_cells [get_name $inst]]} { return 0 }
        set master [get_property $inst ref_name]
        if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> family strength]} { return 0 }
        set next ""
        foreach candidate [lsort -integer [lmap cell [get_lib_cells */${family}_*] {
                regexp {_(\d+)$} [get_name $cell] -> value; set value}]] {
            if {$candidate > $strength} { set next ${family}_$candidate; break }
        }
        if {$next eq "" || [lsearch $::dont_use $next] >= 0} { return 0 }
        replace_cell $inst [lindex [get_lib_cells */$next] 0]
        return 1
    }
    return 0
}
proc electrical_misses {} {
    set pins {}
    sta::with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    return [lsort -unique $pins]
}
global_route -start_incremental
for {set round 1} {$round <= 3} {incr round} {
    set misses [electrical_misses]
    set upsized 0
    foreach pin $misses { incr upsized [upsize_driver $pin] }
    puts "ECO: electrical round $round, [llength $misses] pins over, $upsized drivers upsized"
    if {!$upsized} break
}

# Buffer the nets whose driver has no larger size
# In r45 two nets, driven by an sg13g2_xnor2_1 of the FFT twiddle logic and an sg13g2_nand3_1, which have no larger
# cell, reached 3.8 and 2.8 ns of slew on their routed wires. A strong buffer beside the driver takes over the wire,
# and the hold and routing steps below treat it as a new cell.
set eco_slew_buffer sg13g2_buf_8
set buffered 0
set buffered_nets [dict create]
foreach pin [electrical_misses] {
    set inst [get_cells -of_objects [get_pins $pin]]
    if {[string match pad_* [get_name $inst]]} continue
    set net [get_nets -of_objects [get_pins $pin]]
    if {[dict exists $buffered_nets [get_name $net]]} continue
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set driver_inst [get_cells -of_objects $driver]
    if {[dict exists $clock_cells [get_name $driver_inst]]} continue
    if {[lsearch $clock_nets [get_name $net]] >= 0} continue
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set name eco_slew_buffer_$buffered
    set load [sta::sta_to_db_pin [lindex $loads 0]]
    dict set buffered_nets [get_name $net] 1
    insert_buffer -buffer_cell $eco_slew_buffer -net $net -load_pins $loads -buffer_name $name -net_name ${name}_net
    set buffer [[lindex [lmap iterm [[$load getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    dict set buffered_nets [[$load getNet] getName] 1
    $buffer setLocation {*}[[$block findInst [get_name $driver_inst]] getLocation]
    $buffer setPlacementStatus PLACED
    puts "ECO: [get_name $net] driven by [get_property $driver_inst ref_name] buffered by [$buffer getName] for its slew"
    incr buffered
}
puts "ECO: $buffered nets buffered for slew"

# Repair setup by sizing on the extracted wires
# Fillers come out first, because hold repair legalizes its buffers as it goes. The setup margin covers the spread of
# detailed routing: on one placement the worst path read +0.207, +0.087 and +0.048 ns at sign-off in r27, r31 and r32.
set eco_setup_margin_ns 0.15
set eco_hold_margin_ns 0.03
remove_fillers
repair_timing -setup -setup_margin $eco_setup_margin_ns -skip_last_gasp -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal

# Find the new and resized cells
proc changed_cells {} {
    global before_cells
    set changed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before_cells $name] || [lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
            dict set changed $name 1
        }
    }
    return $changed
}

# Lock every other cell, so that legalizing the hold buffers moves only what changed
set changed [changed_cells]
foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
repair_timing -hold -hold_margin $eco_hold_margin_ns
report_state repaired

# Stop here when nothing changed
set changed [changed_cells]
puts "ECO: [dict size $changed] new or resized cells"
if {[dict size $changed] > 0} {
    legalize
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} {
        $inst setPlacementStatus PLACED
    }
}
if {[dict size $changed] == 0} {
    global_route -end_incremental
    filler_placement $filler_masters
    global_connect
    require_trunk_unchanged ECO
    write_db $build_dir/9_1_eco.odb
    exit
}

# Drop the wires of every net whose pins changed or moved
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend moved $inst
    }
}
set touched [dict create]
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
# The trunk's wires are fixed since the trunk stage: no trunk net may need routing again here
foreach net [trunk_nets] {
    if {[dict exists $touched [$net getName]]} { error "ECO: trunk net [$net getName] changed pins or cells" }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [llength $moved] cells moved or new, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/9_1_eco_congestion.rpt

# Route the touched nets and repair antennas on them
proc route {} {
    global build_dir route_end_iteration
    detailed_route -output_drc $build_dir/reports/9_1_eco_drc.rpt \
        -droute_end_iter $route_end_iteration -drc_report_iter_step 10 -verbose 1
}
route

# Repair antennas, clock nets by a larger sink and the rest by diodes
# The router's repair passes can redraw a clock net here, as in r42, where a leaf net then broke the rule by 0.3 and
# three diodes did not mend it but took its fanout to 11, over the limit of 8. A clock sink on a broken net instead
# takes the next size of its cell, whose larger gate lowers the ratio, and keeps its place in the tree.
proc antenna_violators {report} {
    set found {}
    set net ""
    set pin ""
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match "*(VIOLATED)*" $line]} { lappend found $net $pin }
    }
    close $file
    return $found
}
proc upsize_clock_sinks {pins} {
    global block
    set upsized {}
    set status {}
    foreach pin [lsort -unique $pins] {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        set master [[$inst getMaster] getName]
        if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> family strength]} {
            puts "ECO: no size step for $master at the clock sink $pin"
            continue
        }
        set next ""
        foreach candidate {2 4 8 16} {
            if {$candidate > $strength && [[ord::get_db] findMaster ${family}_$candidate] ne "NULL"} {
                set next ${family}_$candidate
                break
            }
        }
        if {$next eq ""} {
            puts "ECO: no larger cell than $master for the clock sink $pin"
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend nets [$iterm getNet] }
        }
        foreach net $nets { $net setDoNotTouch 0 }
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $next]
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        puts "ECO: clock sink [$inst getName] upsized from $master to $next for its antenna"
        dict set upsized [$inst getName] $nets
    }

    # Legalize only the upsized cells
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $upsized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    legalize
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Route the upsized cells' nets again
    dict for {name nets} $upsized {
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            $net setDoNotTouch 1
        }
        set inst [$block findInst $name]
        $inst setPlacementStatus [dict get $status $name]
        $inst setDoNotTouch 1
    }
}
set clock_net_names [dict create]
foreach name $clock_nets { dict set clock_net_names $name 1 }
set antenna_report $build_dir/reports/9_1_eco_antennas.txt
for {set round 1} {$round <= 5} {incr round} {
    set violations [check_antennas -report_file $antenna_report]
    puts "ECO: antenna round $round finds $violations nets"
    if {$violations == 0 || $round == 5} break
    set clock_pins {}
    foreach {net pin} [antenna_violators $antenna_report] {
        if {[dict exists $clock_net_names $net]} { lappend clock_pins $pin }
    }
    if {[llength $clock_pins] > 0} {
        global_route -start_incremental
        upsize_clock_sinks $clock_pins
        global_route -end_incremental
    } else {
        repair_antennas $antenna_diode -iterations 1 -ratio_margin 10
    }
    route
}

# The trunk keeps the wires of its own stage
require_trunk_unchanged ECO

# Fill the rows again
filler_placement $filler_masters
global_connect
check_placement -verbose

# Write the layout before any estimate, which drops the router's patches
write_db $build_dir/9_1_eco.odb

# Report on the placement-based estimate of the new wires
estimate_parasitics -placement
report_state "after (estimated)"
report_check_types -max_fanout -violators
report_design_area
