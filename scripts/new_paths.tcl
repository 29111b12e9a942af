# Paths of release 2.2's patch

source [file join [file dirname [file normalize [info script]]] routed_timing.tcl]
set corner $::env(CHECK_CORNER)
open_routed_design $corner
set mode $::env(CHECK_MODE)
set report $::env(CHECK_OUT)/new_paths_${mode}_$corner.rpt

proc plain {name} {
    return [string map {\\ {}} $name]
}
proc point {pin} {
    if {[$pin is_top_level_port]} {
        return [plain [get_full_name $pin]]
    }
    return [plain [get_full_name [$pin instance]]]
}

# Each new path by a spare pin that only it passes
set paths {
    mute_write    spare_25_sdfrbp_1_0/D
    mute_to_stop  spare_15_a21oi_1_0/A2
    control_read  spare_25_nor2_1_2/Y
    stopped_read  spare_25_a21oi_1_0/Y
}
set failed 0
set fh [open $report w]
close $fh
foreach {name pin_name} $paths {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        puts "new paths: $mode $corner $name: no pin $pin_name"
        incr failed
        continue
    }
    set setup [lindex [find_timing_paths -path_delay max -through $pin -sort_by_slack] 0]
    set hold [lindex [find_timing_paths -path_delay min -through $pin -sort_by_slack] 0]
    if {$setup eq "" || $hold eq ""} {
        puts "new paths: $mode $corner $name: no timed path through $pin_name"
        incr failed
        continue
    }
    set setup_slack [get_property $setup slack]
    set hold_slack [get_property $hold slack]
    set verdict [expr {$setup_slack >= 0 && $hold_slack >= 0 ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    puts [format "new paths: %s %s %s: %s, setup %.3f ns from %s to %s, hold %.3f ns" $mode $corner $name $verdict \
        $setup_slack [point [get_property $setup startpoint]] [point [get_property $setup endpoint]] $hold_slack]
    report_checks -path_delay max -through $pin -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -through $pin -fields {slew cap fanout} -digits 3 >> $report
}
puts "new paths: $mode $corner done, $failed failed"
