# Spare cells of a placed design

source [file join [file dirname [info script]] .. flow common.tcl]

proc result {args} { puts "SPARE [join $args]" }

# Read the design
if {$::env(SPARE_DB) ne ""} {
    read_db $::env(SPARE_DB)
} else {
    read_lefs
    read_def $::env(SPARE_DEF)
}
set block [ord::get_db_block]

# Mark the listed cells and nets dont_touch, as the flow does, since a DEF does not carry the mark
if {[info exists ::env(SPARE_KEEP)] && $::env(SPARE_KEEP) ne ""} {
    set handle [open $::env(SPARE_KEEP)]
    foreach name [split [string trim [read $handle]] "\n"] {
        set inst [$block findInst $name]
        set net [$block findNet $name]
        if {$inst ne "NULL"} { $inst setDoNotTouch 1 } elseif {$net ne "NULL"} { $net setDoNotTouch 1 }
    }
    close $handle
}
set core [$block getCoreArea]
result units [$block getDbUnitsPerMicron]
result core [$core xMin] [$core yMin] [$core xMax] [$core yMax]

# List every spare with its pins, and every net that a spare pin is on with all of that net's pins
set nets [dict create]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![string match spare_* $name]} {
        if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
        result cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr cells
        continue
    }
    lassign [$inst getLocation] x y
    result inst $name [$master getName] [$inst getPlacementStatus] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        $x $y [$inst isDoNotTouch]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            result pin $name [$mterm getName] [$mterm getIoType] -
        } else {
            result pin $name [$mterm getName] [$mterm getIoType] [$net getName]
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    result net $name [$net getSigType] [llength [$net getBTerms]] [$net isDoNotTouch]
    foreach iterm [$net getITerms] {
        result member $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getMTerm] getIoType] \
            [[[$iterm getInst] getMaster] getName]
    }
}
result cells $cells
result done
