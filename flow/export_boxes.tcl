# Outlines and top supply straps of a checkpoint, for pictures

source [file join [file dirname [info script]] settings.tcl]
read_db $::env(EXPORT_ODB)
set block [ord::get_db_block]
set handle [open $::env(EXPORT_BOXES) w]
proc box_line {kind box} {
    return [format "%s %d %d %d %d" $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts $handle [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $handle [box_line srams [$inst getBBox]]
    } elseif {[$master isPad] && [string match sg13g2_IOPad* [$master getName]]} {
        puts $handle [box_line pads [$inst getBBox]]
    } elseif {[$master isCore] && [string match spare_c* [$inst getName]]} {
        puts $handle [box_line spares [$inst getBBox]]
    } elseif {[$master isCore]} {
        puts $handle [box_line cells [$inst getBBox]]
    }
}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in {Metal5 TopMetal1 TopMetal2}} { puts $handle [box_line $layer $box] }
        }
    }
}
close $handle
