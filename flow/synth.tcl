# Synthesis of prx_chip

yosys -import
source [file join [file dirname [info script]] settings.tcl]
set out_dir $build_dir
set report_dir $build_dir/reports
file mkdir $out_dir $report_dir

# Collect the RTL, package first
# A build from another copy of the sources names it in SYNTH_RTL_DIR.
set rtl_dir [expr {[info exists ::env(SYNTH_RTL_DIR)] && $::env(SYNTH_RTL_DIR) ne "" ? $::env(SYNTH_RTL_DIR) : "$project_dir/rtl"}]
set rtl_files [list $rtl_dir/prx_pkg.sv]
foreach path [lsort [glob $rtl_dir/*.sv]] {
    if {$path ni $rtl_files} { lappend rtl_files $path }
}

# Add a bring-up stand-in only for a unit that has no RTL yet
proc module_names {path} {
    set handle [open $path]
    set names [regexp -all -inline -line {^\s*module\s+(\w+)} [read $handle]]
    close $handle
    return [lmap {match name} $names {set name}]
}
set defined {}
foreach path $rtl_files { lappend defined {*}[module_names $path] }
set standins {}
if {[info exists ::env(STANDIN_DIR)] && $::env(STANDIN_DIR) ne ""} {
    foreach path [lsort [glob -nocomplain $::env(STANDIN_DIR)/*.sv]] {
        set names [module_names $path]
        if {[llength $names] && [lindex $names 0] ni $defined} {
            lappend rtl_files $path
            lappend standins [lindex $names 0]
        }
    }
}
package require sha256
set content ""
foreach path $rtl_files {
    set source [open $path]
    append content [read $source]
    close $source
}
set handle [open $report_dir/synth_sources.txt w]
puts $handle "rtl: [llength $rtl_files] files, sha256 [string range [sha2::sha256 -hex $content] 0 11]"
puts $handle "stand-ins: [expr {[llength $standins] ? [join $standins { }] : {none}}]"
close $handle
puts "Stand-ins in use: [expr {[llength $standins] ? [join $standins { }] : {none}}]"

# Read kit cells and macros as black boxes
set libs [dict get $corner_libs $synth_corner]
foreach lib $libs { read_liberty -lib $lib }

# Elaborate with module hierarchy
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $design_name {*}$rtl_files
hierarchy -check -top $design_name

# Keep the registers whose RTL wire carries keep
# Without it opt_merge shares duplicated operand registers, which exist only to shorten their nets.
yosys proc
setattr -set keep 1 w:* a:keep %i %ci1 t:\$dff %i

# Keep each unit under prx_core as its own module for the cell count, and flatten below it
synth -top $design_name -run :fine
set units {}
set kept {}
foreach module [lrange [split [string trim [tee -q -s result.string ls]] "\n"] 1 end] {
    set module [string trim $module]
    set instance ""
    if {[regexp "^\\S+\\\$$design_name\\.u_core(\\.(\\w+))?\$" $module -> tail instance] || $module eq $design_name} {
        lappend kept $module
        if {$instance ne ""} { dict set units $instance $module }
    }
}
foreach module $kept {
    setattr -mod -set keep_hierarchy 1 $module
}
flatten
synth -top $design_name -run fine:check -noabc

# Keep register names for equivalence and crossings
chformal -remove
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# Map flip-flops and logic for delay at the slow corner
set std_lib [lindex $libs 0]
set dont_use_args [concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
dfflibmap -liberty $std_lib {*}$dont_use_args
opt
setundef -zero
set constr $out_dir/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
# Put the period into ABC's script, which reads it as a file
set handle [open $flow_dir/abc_delay.script]
set script [string map [list {{D}} $synth_period_ps] [read $handle]]
close $handle
set handle [open $out_dir/abc.script w]
puts -nonewline $handle $script
close $handle
abc -script $out_dir/abc.script -liberty $std_lib {*}$dont_use_args -constr $constr -D $synth_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf sg13g2_buf_1 A X

# Report cells per unit, then flatten for the back end
set lib_args [concat {*}[lmap lib $libs {list -liberty $lib}]]
tee -q -o $report_dir/synth_stat_units.txt stat {*}$lib_args
tee -q -o $report_dir/synth_stat_units.json stat -json {*}$lib_args
package require json
set handle [open $report_dir/synth_stat_units.json]
set stat [dict get [json::json2dict [read $handle]] modules]
close $handle
set handle [open $report_dir/synth_units.csv w]
puts $handle "unit,cells,buffers,flops,area_um2"
dict for {instance module} $units {
    set figures [dict get $stat "\\$module"]
    lassign {0 0} buffers flops
    dict for {cell_type count} [dict get $figures num_cells_by_type] {
        if {[string match sg13g2_buf_* $cell_type]} { incr buffers $count }
        if {[regexp {^sg13g2_s?df} $cell_type]} { incr flops $count }
    }
    puts $handle [join [list $instance [dict get $figures num_cells] $buffers $flops [dict get $figures area]] ,]
}
close $handle

# Flatten for the back end
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
tee -q -o $report_dir/synth_stat.txt stat {*}$lib_args
tee -q -o $report_dir/synth_check.txt check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design_name.v
