# Clock trees, timing repair and hold repair

source [file join [file dirname [info script]] common.tcl]

# Read the sign-off command's clock-arrival helper, which balancing and the arrival report measure with
set signoff_command [lindex [auto_execok signoff] 0]
while {[file type $signoff_command] eq "link"} {
    set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
}
source [file join [file dirname [file dirname $signoff_command]] sdc.tcl]
load_repair_corners $build_dir/6_dplace.odb flow
set_dont_use $dont_use
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Find the gap between chan_est and slot_snr that the trunk runs through
set chan_est [[$block findInst u_core.chan_est.u_macro] getBBox]
set slot_snr [[$block findInst u_core.slot_snr.u_macro] getBBox]
set core [$block getCoreArea]
set trunk_x [expr {([$chan_est xMax] + [$slot_snr xMin]) / 2}]
set trunk_top [expr {[$core yMax] - [ord::microns_to_dbu 10.0]}]
set trunk_bottom [expr {([$core yMin] + [$core yMax]) / 2}]
set step [ord::microns_to_dbu $trunk_step_um]
set trunk_levels [expr {int(ceil(double($trunk_top - $trunk_bottom) / $step)) + 1}]
puts [format "Clock tree: core_clk trunk at x %.2f um, %d buffers from %.2f to %.2f um" \
    [expr {double($trunk_x) / $dbu}] $trunk_levels [expr {double($trunk_top) / $dbu}] [expr {double($trunk_bottom) / $dbu}]]

# Move every core_clk sink from the pad's net to the tap net
set pad_net [[[$block findInst pad_core_clk] findITerm p2c] getNet]
set tap_net [odb::dbNet_create $block core_clk_tap]
$tap_net setSigType CLOCK
foreach iterm [$pad_net getITerms] {
    if {[[$iterm getInst] getName] eq "pad_core_clk"} continue
    $iterm disconnect
    $iterm connect $tap_net
}

# Place the trunk buffers down the gap and chain them from the pad to the tap net
set buffer_master [[ord::get_db] findMaster $trunk_buffer]
set trunk_nets [list $pad_net]
set driven $pad_net
for {set level 0} {$level < $trunk_levels} {incr level} {
    set y [expr {max($trunk_bottom, $trunk_top - $level * $step)}]
    set buffer [odb::dbInst_create $block $buffer_master core_clk_trunk$level]
    lassign [nearest_site [expr {$trunk_x - [$buffer_master getWidth] / 2}] $y [$buffer_master getWidth]] x row_y orient
    $buffer setOrient $orient
    $buffer setLocation $x $row_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driven
    if {$level == $trunk_levels - 1} {
        set driven $tap_net
    } else {
        set driven [odb::dbNet_create $block core_clk_trunk${level}_net]
        $driven setSigType CLOCK
        lappend trunk_nets $driven
    }
    [$buffer findITerm X] connect $driven
}
lappend trunk_nets $tap_net
global_connect
legalize
for {set level 0} {$level < $trunk_levels} {incr level} {
    [$block findInst core_clk_trunk$level] setPlacementStatus FIRM
}

# Route the trunk at twice the minimum width and spacing
set widths {}
set spacings {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set tech_layer [$tech findLayer $layer]
    lappend widths $layer [expr {$trunk_ndr_scale * double([$tech_layer getWidth]) / $dbu}]
    lappend spacings $layer [expr {$trunk_ndr_scale * double([$tech_layer getSpacing]) / $dbu}]
}
create_ndr -name core_clk_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
    assign_ndr -ndr core_clk_trunk -net [$net getName]
}
puts "Clock tree: trunk nets [join [lmap net $trunk_nets {$net getName}] {, }] at $trunk_ndr_scale times width and spacing"

# Place each clock gate at the centroid of its registers
# The gate is the root of its own subtree, so a gate left where the placer put it, near its enable's driver, gives the
# subtree a long first wire.
set gate_master sg13g2_slgcp_1
set gates [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $gate_master ? $inst : [continue]}}]
foreach gate $gates {
    lassign {0 0 0} sum_x sum_y count
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} continue
    set width [[$gate getMaster] getWidth]
    lassign [nearest_site [expr {$sum_x / $count - $width / 2}] [expr {$sum_y / $count}] $width] x y orient
    $gate setOrient $orient
    $gate setLocation $x $y
    puts [format "Clock tree: gate %s at %.1f %.1f um, centroid of %d registers" [$gate getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $count]
}
legalize

# Build the trees below the core_clk tap, its clock gates and the AFE and host pads
set tree_nets [list core_clk_tap]
foreach gate $gates {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
foreach pad {pad_afe_clk pad_host_clk} {
    lappend tree_nets [[[[$block findInst $pad] findITerm p2c] getNet] getName]
}
clock_tree_synthesis -clk_nets $tree_nets \
    -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_buffer $cts_sink_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter_um \
    -distance_between_buffers $cts_buffer_distance_um \
    -repair_clock_nets -apply_ndr none {*}$cts_dummy_load_args

# Split any clock buffer that drives more than the kit's fanout limit
# The tree builder left one root (u_estimator.odd_clk) driving 16 buffers in r08.
set split 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= $cts_cluster_size} continue
    set master [[$inst getMaster] getName]
    for {set first 0} {$first < [llength $loads]} {incr first $cts_cluster_size} {
        set group [lrange $loads $first [expr {$first + $cts_cluster_size - 1}]]
        set pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        set name clock_split_$split
        insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $pins -buffer_name $name -net_name ${name}_net
        incr split
    }
    puts "Clock tree: split [$inst getName], which drove [llength $loads] pins"
}

# Give the registers on a branch net a leaf buffer of their own
# The tree builder can hang a register directly on a branch beside the next level's buffers, where it sees the branch's
# long wire (u_fft.data_set[0][4] at 264 ps at the typical corner in r12, against 150 ps).
set leaf_buffer sg13g2_buf_4
set leaves 0
foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|clock_split)} [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {^(clkbuf|clock_split)} [[$iterm getInst] getName]]} {
            incr buffers
        } else {
            lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {$buffers == 0 || [llength $sinks] == 0} continue
    set name clock_leaf_$leaves
    insert_buffer -buffer_cell $leaf_buffer -net [get_nets [$net getName]] -load_pins $sinks -buffer_name $name -net_name ${name}_net
    incr leaves
}
puts "Clock tree: $leaves leaf buffers for registers on branch nets"
legalize

# Time against the built tree, with port budgets from the mean arrival
set ::clock_tree_built 1
read_sdc_strict [dict get $mode_sdc flow]
estimate_parasitics -placement

# Mean slow-corner arrival of each core_clk branch in ns
proc branch_arrivals {corner} {
    set sums {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
        set root [branch_root [sta::sta_to_db_pin $pin]]
        dict lappend sums $root [expr {[dict get $corners $corner] * 1e9}]
    }
    return [dict map {root values} $sums {list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]}]
}

# Drive every clock gate's clock pin from a full-size buffer
# The tree builder clusters the gates' clock pins with registers, so a gate can hang on a leaf buffer at the end of a
# long wire, ahead of every register behind it (u_fft.u_pipe_gate took 0.82 ns there in r44).
set balance_corner [lindex $repair_corners 0]
set gate_driver_master [[ord::get_db] findMaster $cts_root_buffer]
set upsized 0
foreach gate $gates {
    set driver [[lindex [lmap iterm [[[$gate findITerm CLK] getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    if {[[$driver getMaster] getName] eq $cts_root_buffer} continue
    $driver swapMaster $gate_driver_master
    incr upsized
}
puts "Clock tree: $upsized buffers that drive clock gates upsized to $cts_root_buffer"
legalize
estimate_parasitics -placement

# Move the latest gate's clock pin up the core_clk tree while its branch leads every other by more than the tolerance
# A large gated branch has more levels below its gate than the ungated registers, and the gate adds its own delay, so
# it would otherwise set the balance target of the whole tree (u_fft.u_pipe_gate, 978 registers, at 3.845 ns against
# 2.691 ns for the ungated registers in r44). The climb stops below the trunk, whose nets keep their rule.
for {set lift 0} {$lift < $gate_lift_limit} {incr lift} {
    set ranked [lsort -real -decreasing -index 1 [lmap {root figures} [branch_arrivals $balance_corner] {list $root [lindex $figures 1]}]]
    lassign [lindex $ranked 0] root latest
    set next [lindex $ranked 1 1]
    if {$latest - $next <= $balance_tolerance_ns} break
    set gate [$root getInst]
    if {[[$gate getMaster] getName] ne $gate_master} break
    set net [$root getNet]
    set driver [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    set upper [[$driver findITerm A] getNet]
    if {$upper eq "NULL" || [$upper getNonDefaultRule] ne "NULL" || [$upper getName] eq "core_clk_tap"} break
    $root disconnect
    $root connect $upper
    estimate_parasitics -placement
    puts [format "Clock tree: %s moves from %s to %s (%.3f ns against %.3f for the next branch)" \
        [$gate getName] [$net getName] [$upper getName] $latest $next]
}

# Delay the early branches, a round at a time, until each is within a tolerance of its target
# An ungated branch and an SRAM aim at the latest register branch, taken once from the tree as built, because each
# round's buffers load the tree and move every branch a little. A gated branch aims at the mean arrival of the
# registers that launch into it and capture from it, since a path across the gate's boundary sees that skew and not
# the spread of branch means (r39's worst path crossed into the odd gate's branch with 0.41 ns of it).
set neighbours [gate_neighbours]
set target 0.0
dict for {root figures} [branch_arrivals $balance_corner] {
    if {![[[$root getInst] getMaster] isBlock]} { set target [expr {max($target, [lindex $figures 1])}] }
}
# A balance buffer in front of the tap's register branch inherits the trunk's rule on its output net. The trunk stage
# then draws those nets too, and in r40 it found no clean route between two such buffers, even with padding between
# them. The trunk ends at the tap, so the buffers are placed apart, held, and their output nets lose the rule and go to
# the router like the rest of the tree.
set trunk_balance {}
set trunk_balance_padding 4
for {set round 1} {$round <= $balance_rounds} {incr round} {
    set branches [branch_arrivals $balance_corner]
    set arrivals [sink_arrivals $balance_corner]
    set delayed 0
    dict for {root figures} $branches {
        lassign $figures sinks mean
        set branch_target $target
        set gate [$root getInst]
        if {[[$gate getMaster] getName] eq $gate_master && [dict exists $neighbours [$gate getName]]} {
            set times [lmap name [dict get $neighbours [$gate getName]] {
                expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : [continue]}
            }]
            if {[llength $times] == 0} continue
            set branch_target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
        if {$branch_target - $mean <= $balance_tolerance_ns} continue
        set pin_name [[$root getInst] getName]/[[$root getMTerm] getName]
        set count [expr {max(1, int(round(($branch_target - $mean) / $balance_step_ns)))}]
        set on_trunk [expr {[[$root getNet] getNonDefaultRule] ne "NULL"}]
        for {set buffer 0} {$buffer < $count} {incr buffer} {
            set name core_clk_balance_${round}_${delayed}_$buffer
            insert_buffer -buffer_cell $balance_buffer -net [get_nets [[$root getNet] getName]] -load_pins [get_pins $pin_name] \
                -buffer_name $name -net_name ${name}_net
            if {$on_trunk} {
                set driver [lindex [lmap iterm [[$root getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
                lappend trunk_balance [[$driver getInst] getName]
            }
        }
        puts [format "Clock tree: round %d puts %d buffers before %s (%d sinks, %.3f ns against %.3f)" \
            $round $count $pin_name $sinks $mean $branch_target]
        incr delayed
    }
    if {!$delayed} break
    if {[llength $trunk_balance]} {
        set_placement_padding -instances [lmap name $trunk_balance {get_cells $name}] -left $trunk_balance_padding -right $trunk_balance_padding
    }
    legalize
    estimate_parasitics -placement
}
foreach name $trunk_balance {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    [[$inst findITerm X] getNet] setNonDefaultRule NULL
}
puts "Clock tree: [llength $trunk_balance] balance buffers in front of the tap's register branch, their nets off the trunk rule"
write_gate_boundaries $build_dir/reports/7_cts_gate_boundaries.csv $neighbours $balance_corner
write_clock_arrivals $build_dir/reports/7_cts_arrivals.txt
report_clock_skew -setup -digits 3
report_clock_latency -digits 3

# Repair setup at the slow corner, then hold at both corners
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin_ns -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin_ns
legalize

# Size the clock buffers for the sign-off clock slew
estimate_parasitics -placement
upsize_clock_buffers $clock_slew_target_ns
legalize
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
write_floorplan_report $build_dir/reports/7_cts.json 7_cts
write_db $build_dir/7_cts.odb
