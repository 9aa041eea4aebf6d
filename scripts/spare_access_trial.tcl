# Router access to the spare outputs, on a scratch copy of the final database

source [file join [file dirname [info script]] .. flow common.tcl]
set ::clock_tree_built 1
load_stage $::env(TRIAL_DB) slow_1p08V_125C flow
set out_dir $::env(TRIAL_DIR)
file mkdir $out_dir
set block [ord::get_db_block]

# Group the spares by cluster, outputs and inputs apart
set outputs [dict create]
set inputs [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_c(\d+)_(\w+)$} [$inst getName] -> cluster kind]} continue
    if {[string match tie* $kind]} continue
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
            dict lappend outputs $cluster $iterm
        } elseif {[$mterm getIoType] eq "INPUT"} {
            dict lappend inputs $cluster $iterm
        }
    }
}

# Join each output to an input of the next cell of its cluster, as a fix would join it to its new load
global_route -start_incremental
set trials {}
set freed [dict create]
dict for {cluster pins} $outputs {
    set loads [dict get $inputs $cluster]
    set count [llength $pins]
    for {set index 0} {$index < $count} {incr index} {
        set driver [lindex $pins $index]
        set next_inst [[lindex $pins [expr {($index + 1) % $count}]] getInst]
        set load ""
        foreach candidate $loads {
            if {[$candidate getInst] eq $next_inst} { set load $candidate; break }
        }
        set tie_net [$load getNet]
        $tie_net setDoNotTouch 0
        dict set freed [$tie_net getName] $tie_net
        $load disconnect
        set loads [lsearch -all -inline -not -exact $loads $load]
        set net [odb::dbNet_create $block spare_trial_c${cluster}_$index]
        $driver connect $net
        $load connect $net
        lappend trials [list $net $driver $load]
    }
}
dict for {name net} $freed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "Trial: [llength $trials] spare outputs joined, [dict size $freed] tie nets to route again"
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $route_end_iteration -verbose 0

# A pin is reached when a wire or via of its net overlaps the pin's box
proc reached {net iterm} {
    set box [$iterm getBBox]
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape xMax] >= [$box xMin] && [$shape xMin] <= [$box xMax] && [$shape yMax] >= [$box yMin] && [$shape yMin] <= [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}
set report [open $out_dir/access.csv w]
puts $report "net,output,input,output_reached,input_reached"
set missed 0
foreach trial $trials {
    lassign $trial net driver load
    set out_ok [reached $net $driver]
    set in_ok [reached $net $load]
    if {!$out_ok} { incr missed }
    puts $report [format "%s,%s/%s,%s/%s,%d,%d" [$net getName] [[$driver getInst] getName] [[$driver getMTerm] getName] \
        [[$load getInst] getName] [[$load getMTerm] getName] $out_ok $in_ok]
}
close $report
set violations 0
if {[file exists $out_dir/drc.rpt]} {
    set handle [open $out_dir/drc.rpt]
    foreach line [split [read $handle] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} { incr violations }
    }
    close $handle
}
puts "Trial: [expr {[llength $trials] - $missed}] of [llength $trials] spare outputs reached, router violations $violations"
if {$missed || $violations} {
    error "Trial: $missed spare outputs not reached, $violations router violations"
}
