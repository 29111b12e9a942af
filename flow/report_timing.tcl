# Placed timing of one mode

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/checks.tcl
open_stage $::env(BUILD)/8_detail_place.odb
read_constraints $::env(TIMING_SDC)
estimate_parasitics -placement

set mode $::env(TIMING_MODE)
set report $::env(BUILD)/reports/timing_$mode.txt
proc summary {label} {
    return [format "timing: %s %s, WNS %.3f ns, TNS %.3f ns, hold %.3f ns" $::mode $label \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# Report the mode as its constraints stand
set whole [summary "as constrained"]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report

# Report it again without the scan hops: the scan data pins and the lockup
# latches, which serve shift alone. Scan enable is held at 0 by the mode's
# case analysis, so scan data never reaches a flop, but the cells' Liberty puts
# no condition on the SCD checks and so times every hop.
set scan_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        lappend scan_pins [get_pins [$inst getName]/SCD]
    } elseif {$master eq $::env(LOCKUP_LATCH)} {
        lappend scan_pins [get_pins [$inst getName]/D]
    }
}
set_false_path -to $scan_pins
set functional [summary "without scan hops"]
puts $whole
puts $functional
set fh [open $report a]
puts $fh "\n$whole\n$functional\n\nFive worst functional endpoints\n"
close $fh
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report

# Report the SRAM read and write paths, which the floorplan's channels serve
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [get_cells [$inst getName]]
    }
}
set fh [open $report a]
puts $fh "\nSRAM read paths, from the macros\n"
close $fh
report_checks -path_delay max -from $macros -group_path_count 3 -format end -digits 3 >> $report
set fh [open $report a]
puts $fh "\nSRAM write paths, into the macros\n"
close $fh
report_checks -path_delay max -to $macros -group_path_count 3 -format end -digits 3 >> $report

# Groups that a part names in TIMING_GROUPS, split from the others: their
# label, and patterns of their start and end pins
set finer_groups {
    fetch {"fetch to lookahead" {*u_desc_fetch/* *u_desc_table/*} {*u_lookahead/*}}
    trigger {"trigger to resamplers" {*u_trigger/*} {*u_resampler/*}}
    packer {"tiles to packer" {*.u_channel/*} {*u_out_packer/*}}
    credits {"credit outputs" {*} {credit_*}}
}
set finer_groups [dict filter $finer_groups key {*}$::env(TIMING_GROUPS)]

# Sort the failing functional endpoints by the cause of their worst path
proc path_group {start end} {
    if {[string match *u_gearbox/u_buffer/*u_macro/* $start]} {
        return "buffer reads"
    }
    if {[string match *u_desc_table/u_table/u_macro/* $start]} {
        return "table reads"
    }
    if {[regexp {g_channel\[(\d+)\]\.u_channel/u_resampler/} $start -> from_channel]
        && [regexp {g_channel\[(\d+)\]\.u_channel/u_resampler/} $end -> to_channel]
        && $from_channel == $to_channel} {
        return "resampler loop"
    }
    foreach {label starts ends} [concat {*}[dict values $::finer_groups]] {
        set from 0
        foreach pattern $starts {
            set from [expr {$from || [string match $pattern $start]}]
        }
        set to 0
        foreach pattern $ends {
            set to [expr {$to || [string match $pattern $end]}]
        }
        if {$from && $to} {
            return $label
        }
    }
    return "others"
}

set groups [dict create "resampler loop" {} "buffer reads" {} "table reads" {}]
foreach entry [dict values $finer_groups] {
    dict set groups [lindex $entry 0] {}
}
dict set groups "others" {}

# Time the credit outputs with the estimated link tree
if {[dict exists $finer_groups credits]} {
    estimate_credit_clocks
}
proc add_paths {paths} {
    foreach path $paths {
        set start [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
        set end [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
        dict set ::seen $end [list [get_property $path slack] $start]
    }
}

# Take every failing endpoint, then the worst endpoints of each group, so
# that a group that passes still shows its worst path
set seen [dict create]
add_paths [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]
set resampler_registers [get_cells -hierarchical -filter "is_sequential == true" *u_resampler/*]
add_paths [find_timing_paths -path_delay max -from $resampler_registers -to $resampler_registers \
    -group_path_count 200 -endpoint_path_count 1]
foreach pattern {*u_gearbox/u_buffer/*u_macro *u_desc_table/u_table/u_macro} {
    add_paths [find_timing_paths -path_delay max -from [get_cells -hierarchical $pattern] -group_path_count 50 \
        -endpoint_path_count 1]
}
dict for {key entry} $finer_groups {
    lassign $entry label starts ends
    set ends [concat {*}[lmap pattern $ends {
        expr {$key eq "credits" ? [get_ports $pattern] : [get_cells -hierarchical -filter "is_sequential == true" $pattern]}
    }]]
    set options [list -to $ends]
    if {$starts ne "*"} {
        lappend options -from [concat {*}[lmap pattern $starts {
            get_cells -hierarchical -filter "is_sequential == true" $pattern
        }]]
    }
    add_paths [find_timing_paths -path_delay max {*}$options -group_path_count 50 -endpoint_path_count 1]
}
add_paths [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1]
dict for {end entry} $seen {
    lassign $entry slack start
    dict lappend groups [path_group $start $end] [list $slack $start $end]
}

# Count the failing endpoints of each group and name its three worst
set failing 0
set fh [open $report a]
puts $fh "\nFunctional endpoints by the cause of their worst path\n"
dict for {group paths} $groups {
    set paths [lsort -real -index 0 $paths]
    set count 0
    foreach entry $paths {
        if {[lindex $entry 0] < 0.0} {
            incr count
        }
    }
    incr failing $count
    set worst [expr {[llength $paths] ? [format %.3f [lindex $paths 0 0]] : "none"}]
    set line [format "timing: %s group %s: %d failing endpoints, worst %s ns" $mode $group $count $worst]
    puts $line
    puts $fh $line
    foreach entry [lrange $paths 0 2] {
        lassign $entry slack start end
        puts $fh [format "    %8.3f ns  from %s  to %s" $slack $start $end]
    }
}
close $fh
puts [format "timing: %s without scan hops, %d failing endpoints" $mode $failing]
