# Metal-only revision: route the changed nets, every other net held

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
read_db $eco_dir/1_patch.odb
set_routing
set block [ord::get_db_block]
set start [clock seconds]

set handle [open $eco_dir/reports/1_patch_changed_nets.txt]
set changed [lsort -unique [split [string trim [read $handle]] "\n"]]
close $handle

# Put the trunk's obstruction strips back, so that new wires keep the trunk rule's spacing
set keepouts [trunk_keepouts [trunk_nets]]
set tech [ord::get_db_tech]
foreach entry $keepouts {
    lassign $entry layer x0 y0 x1 y1
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
}
puts "Route: [llength $keepouts] trunk obstruction strips put back"

# Read the wires' patches from a DEF of the database
# The path iterator gives wire segments and vias but not the router's RECT patches, and a held net without them let
# new wires come too close (three Metal2 spacing markers at sign-off in r38).
write_def $eco_dir/2_route_start.def
set patches [dict create]
set handle [open $eco_dir/2_route_start.def]
set in_nets 0
set name ""
while {[gets $handle line] >= 0} {
    if {!$in_nets} {
        if {[string match "NETS *" $line]} { set in_nets 1 }
        continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> token]} { set name [string map {\\ ""} $token] }
    if {[string first " RECT " $line] < 0} continue
    foreach {match layer x y x0 y0 x1 y1} [regexp -all -inline {(\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
        dict lappend patches $name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
}
close $handle
file delete $eco_dir/2_route_start.def
puts "Route: [dict size $patches] nets with [llength [join [dict values $patches]]] wire patches"

# Hold every other net as special wires of its own shapes
# Its global-route guides are dropped too, since the router reads the stored guides of every net.
# The router moves neighbouring nets, clock leaves among them, even where their wires are FIXED or dont_touch, but it
# never touches a special net. Each held net's wire is detached and kept, and drawn meanwhile as special boxes of the
# same shapes, so that it stays an obstacle of its own net; the wire is attached again after the route.
set held {}
set unwired {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getName] in $changed} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[$net getITermCount] + [$net getBTermCount] > 1} { lappend unwired $net }
        continue
    }
    set shapes [trunk_shapes $net]
    set count [llength $shapes]
    if {[dict exists $patches [$net getName]]} { lappend shapes {*}[dict get $patches [$net getName]] }
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        odb::dbSBox_create $special [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire $count]
}
foreach net $unwired { $net setSpecial }
puts "Route: [llength $held] nets held as special wires, [llength $unwired] nets without wire held, [expr {[clock seconds] - $start}] s"

# Drop the pin access that the base's routes stored
# The router writes its access points back for every instance it saw, and stopped on the stored ones of the base
# (DRT-0300, and a crash in dbITerm::setAccessPoint); they are the router's working data, not layout.
set indices {}
foreach inst [$block getInsts] {
    dict set indices [$inst getPinAccessIdx] 1
    foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach index [dict keys $indices] { $master clearPinAccess $index }
    }
}

# Route the changed nets
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "Route: changed net $name is missing" }
    if {[$net getWire] ne "NULL"} { error "Route: changed net $name still has its wire" }
}
global_route -guide_file $eco_dir/2_route.guide -verbose
detailed_route -output_drc $eco_dir/reports/2_route_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
set handle [open $eco_dir/reports/2_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "Route: the router leaves $markers violations"
set antennas [check_antennas -report_file $eco_dir/reports/2_route_antennas.txt]
puts "Route: antenna check finds $antennas nets"

# Check that every changed net is routed
set open 0
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        puts "Route: $name is not routed"
        incr open
    }
}

# Attach the held wires again and take the strips out
foreach entry $held {
    lassign $entry net wire count
    $net destroySWires
    $net clearSpecial
    $wire attach $net
}
foreach net $unwired { $net clearSpecial }
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set entry [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$obstruction getInstance] eq "NULL" && $entry in $keepouts} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
puts "Route: [llength $held] held wires attached again, $removed trunk obstruction strips taken out"
if {$open || $markers || $antennas} { error "Route: $open nets not routed, $markers violations, $antennas antenna nets" }

# Check the changed nets against every other net with the router's own checker, as sign-off does
set units [$block getDbUnitsPerMicron]
set markers_found 0
set index 0
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} continue
    set shapes [trunk_shapes $net]
    set x0 [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 1}]]
    set y0 [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 2}]]
    set x1 [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 3}]]
    set y1 [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 4}]]
    incr index
    set file $eco_dir/reports/2_route_check_$index.rpt
    drt::check_drc -box [list [expr {$x0 - $units}] [expr {$y0 - $units}] [expr {$x1 + $units}] [expr {$y1 + $units}]] \
        -output_file $file -marker_name eco_check
    if {![file exists $file]} { error "Route: the checker wrote no report for $name" }
    set handle [open $file]
    set text [read $handle]
    close $handle
    file delete $file
    foreach {match sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
        set nets [lsort -unique [lmap source [regexp -all -inline {net:\S+} $sources] {string map {\\ ""} $source}]]
        if {[llength $nets] < 2} continue
        if {[llength [lmap source $nets {expr {[string range $source 4 end] in $changed ? 1 : [continue]}}]] == 0} continue
        puts "Route: checker marker between [join $nets { and }]"
        incr markers_found
    }
}
puts "Route: the checker finds $markers_found markers between a changed net and another net"
if {$markers_found} { error "Route: $markers_found checker markers on the changed nets" }

# Compare the held nets' shapes with what they were
set moved 0
foreach entry $held {
    lassign $entry net wire count
    if {[llength [trunk_shapes $net]] != $count} {
        puts "Route: [$net getName] changed its wire"
        incr moved
    }
}
if {$moved} { error "Route: $moved held nets changed" }
require_trunk_unchanged Route

write_db $eco_dir/2_route.odb
puts "Route: [llength $changed] nets routed, [expr {[clock seconds] - $start}] s, $eco_dir/2_route.odb"
