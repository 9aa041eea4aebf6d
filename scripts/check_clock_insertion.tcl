# Core clock insertion at the slow corner

source [file join [file dirname [info script]] .. flow common.tcl]
set corner slow_1p08V_125C
set clock_name core_clk
set pad_pin pad_core_clk/pad
set report_count 10

proc result {args} { puts "INSERTION [join $args]" }

# Read the design and its timing views
read_libs $corner
if {$::env(INSERTION_DB) ne ""} {
    read_db $::env(INSERTION_DB)
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $io_lef
    foreach lef $sram_lefs { read_lef $lef }
    read_verilog $::env(INSERTION_NETLIST)
    link_design prx_chip
}
set ::clock_tree_built 1
read_sdc $::env(INSERTION_SDC)
set_cmd_units -time ns
set_propagated_clock [get_clocks $clock_name]

# Annotate parasitics
switch $::env(INSERTION_PARASITICS) {
    spef {
        read_spef $::env(INSERTION_SPEF)
        result parasitics from $::env(INSERTION_SPEF)
    }
    placement {
        set_corner_rc $corner
        estimate_parasitics -placement
        result parasitics estimated from placement
    }
    none {
        result parasitics none
    }
    default {
        error "unknown parasitics source $::env(INSERTION_PARASITICS)"
    }
}

# Collect the register and SRAM clock pins of the core clock, which the timer may count as registers too
set macro_pins {}
foreach inst [get_cells * -filter "ref_name =~ RM_IHPSG13_*"] {
    set pin [get_pins -of_objects $inst -filter "lib_pin_name == A_CLK"]
    if {[llength $pin] != 1} { error "[get_full_name $inst] has no A_CLK pin" }
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clock_name ni $names} {
        result unclocked [get_full_name $pin] $names
        continue
    }
    dict set macro_pins [get_full_name $pin] $pin
}
set register_pins {}
foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    if {![dict exists $macro_pins [get_full_name $pin]]} { dict set register_pins [get_full_name $pin] $pin }
}
set register_count [dict size $register_pins]
set macro_count [dict size $macro_pins]
set sinks [concat [dict values $register_pins] [dict values $macro_pins]]
result sinks registers $register_count macros $macro_count
if {$register_count == 0} { error "no register is clocked by $clock_name" }

# Count the registers that no clock reaches, which the lists above would leave out
set clocked {}
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] { dict set clocked [get_full_name $pin] 1 }
}
# A spare flop's clock pin is tied low on purpose and leaves every clock tree; only those are set apart
proc tied_spare {pin} {
    if {![string match spare_c* [get_name [get_cells -of_objects $pin]]]} { return 0 }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} { return 0 }
    return [expr {[get_property [get_cells -of_objects $drivers] ref_name] in {sg13g2_tielo sg13g2_tiehi}}]
}
set unclocked 0
set spares 0
foreach pin [all_registers -clock_pins] {
    if {![dict exists $clocked [get_full_name $pin]]} {
        if {[tied_spare $pin]} { incr spares; continue }
        if {$unclocked < 5} { result noclock [get_full_name $pin] }
        incr unclocked
    }
}
result registers [llength [all_registers -clock_pins]] unclocked $unclocked
result spares $spares

# Measure each sink's rising clock arrival from the pad
set origin [get_property [get_pins $pad_pin] arrival_max_rise]
if {![string is double -strict $origin]} { error "$pad_pin has no clock arrival" }
result origin $pad_pin $origin
set arrivals {}
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        result unreached [get_full_name $pin] $arrival
        continue
    }
    lappend arrivals [list [expr {$arrival - $origin}] [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 -decreasing $arrivals]
foreach entry [lrange $arrivals 0 [expr {$report_count - 1}]] {
    result worst [format %.4f [lindex $entry 0]] [lindex $entry 1]
}
result latest [format %.4f [lindex $arrivals 0 0]] [lindex $arrivals 0 1]
result earliest [format %.4f [lindex $arrivals end 0]] [lindex $arrivals end 1]
result measured [llength $arrivals]
