# Synthesis of pg_chip

# Inputs come from the make include, so this script names no file itself
set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the slow corner, macros last since the first file sets the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Bar pads, scan flops, latches, delay and three-state cells from mapping
set_dont_use $::env(SYNTH_DONT_USE)

# Keep registers as written, so that the RTL check pairs them and scan sees every flop
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep units as groups for the cell count, but optimise across their borders
set_keep_hierarchy -all -across
set_flatten_separator /

set include_options {}
foreach dir $::env(SYNTH_INCLUDE) {
    lappend include_options -include $dir
}
read_rtl -top $top {*}$include_options {*}$::env(SYNTH_RTL)
link_design $top
read_sdc $::env(SYNTH_SDC)

# Keep the stages beside the netlist, so that the equivalence proof can follow them
synthesize -stages [file rootname $::env(SYNTH_NETLIST)]_stages
report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_cells_by_unit.txt
report_checks -path_count 5 > $reports/synth_paths.txt

write_netlist -flat -paths $::env(SYNTH_NETLIST)

# Count cells by unit: the first level under the core, generate indices folded
set counts [dict create]
set fh [open $::env(SYNTH_NETLIST)]
while {[gets $fh line] >= 0} {
    if {![regexp {^\s+(sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s+\($} $line -> master name]} {
        continue
    }
    set parts [split $name /]
    if {[lindex $parts 0] ne "u_core"} {
        set unit "pad ring"
    } elseif {[llength $parts] < 3} {
        set unit "core top level"
    } else {
        set unit [regsub -all {\[\d+\]} [lindex $parts 1] {[*]}]
        if {[llength $parts] > 3 && $unit eq "g_channel\[*\].u_channel"} {
            append unit /[lindex $parts 2]
        }
    }
    dict incr counts $unit
}
close $fh
set fh [open $::env(SYNTH_REPORTS)/synth_units.txt w]
set total 0
foreach unit [lsort [dict keys $counts]] {
    puts $fh [format "%7d  %s" [dict get $counts $unit] $unit]
    incr total [dict get $counts $unit]
}
puts $fh [format "%7d  %s" $total total]
close $fh
