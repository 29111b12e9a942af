# Setup margin

source [file join [file dirname [file normalize [info script]]] routed_timing.tcl]
set corner $::env(CHECK_CORNER)
open_routed_design $corner

set mode $::env(CHECK_MODE)
set report $::env(CHECK_OUT)/setup_${mode}_$corner.rpt

# Drop the escapes from a name
proc plain {name} {
    return [string map {\\ {}} $name]
}

# Name a pin by its instance, or a port by itself
proc point {pin} {
    if {[$pin is_top_level_port]} {
        return [plain [get_full_name $pin]]
    }
    return [plain [get_full_name [$pin instance]]]
}

# Find the latches, by Liberty and by the lockup latch's name
set latches {}
foreach cell [all_registers -cells -level_sensitive] {
    dict set latches [get_full_name $cell] 1
}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_dllrq_*" *] {
    dict set latches [get_full_name $cell] 1
}

# Collect the latches' input pins other than their clock pins
set clock_pins {}
foreach pin [all_registers -clock_pins -level_sensitive] {
    dict set clock_pins [get_full_name $pin] 1
}
set latch_pins {}
if {[dict size $latches] > 0} {
    foreach pin [get_pins -of_objects [get_cells [dict keys $latches]] -filter "direction == input"] {
        if {![dict exists $clock_pins [get_full_name $pin]]} {
            lappend latch_pins $pin
        }
    }
}
puts "timing check: $mode $corner: [dict size $latches] latches with [llength $latch_pins] data and reset pins"

# Find the worst setup path into each latch endpoint
set latch_ends {}
set latch_worst ""
if {[llength $latch_pins] > 0} {
    foreach path [find_timing_paths -path_delay max -to $latch_pins -group_path_count [llength $latch_pins] \
        -endpoint_path_count 1 -sort_by_slack] {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $latch_ends $end] || $slack < [dict get $latch_ends $end]} {
            dict set latch_ends $end $slack
        }
        if {$latch_worst eq "" || $slack < $latch_worst} {
            set latch_worst $slack
        }
    }
}

# Take the first path that ends outside a latch. Each group keeps one path
# per endpoint and one path more than there are latch pins, so it still holds
# its worst path outside the latches.
set worst ""
foreach path [find_timing_paths -path_delay max -group_path_count [expr {[llength $latch_pins] + 1}] \
    -endpoint_path_count 1 -sort_by_slack] {
    set end [get_property $path endpoint]
    if {[$end is_top_level_port] || ![dict exists $latches [get_full_name [$end instance]]]} {
        set worst $path
        break
    }
}

# Print the margin of the mode
set failed 0
if {$worst eq ""} {
    puts "setup margin: $mode $corner: no setup path outside the latches"
    puts "setup margin: $mode $corner done, 1 failed"
    exit 0
}
set slack [get_property $worst slack]
set start_pin [get_property $worst startpoint]
set end_pin [get_property $worst endpoint]
set clock [get_property $worst endpoint_clock]
set clock_name [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
set latch_figure [expr {$latch_worst eq "" ? "none" : [format "%.3f ns" $latch_worst]}]
puts [format "setup margin: %s %s: worst %.3f ns from %s to %s (clock %s), %d latch endpoints left out (worst %s)" \
    $mode $corner $slack [point $start_pin] [point $end_pin] $clock_name [dict size $latch_ends] $latch_figure]

# Write the path and the plain worst path of the mode
report_checks -path_delay max -from $start_pin -to $end_pin -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay max -digits 3 >> $report

# Check the figure against the plain report, whose worst path must be the
# worse of the latch endpoints and the path above
set plain_slack [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
set expected [expr {$latch_worst eq "" ? $slack : min($slack, $latch_worst)}]
if {abs($plain_slack - $expected) > 1e-6} {
    puts [format "setup margin: %s %s: FAIL, the plain report's worst slack %.3f ns is not %.3f ns" \
        $mode $corner $plain_slack $expected]
    incr failed
}

# Cut the latch pins and check that the plain report now ends at the path above
if {[llength $latch_pins] > 0} {
    set_false_path -to $latch_pins
}
set cut [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
set cut_end [get_full_name [get_property $cut endpoint]]
if {abs([get_property $cut slack] - $slack) > 1e-6} {
    puts [format "setup margin: %s %s: FAIL, the plain report without latch pins gives %.3f ns at %s" \
        $mode $corner [get_property $cut slack] [plain $cut_end]]
    incr failed
} else {
    puts [format "timing check: %s %s: the plain report without latch pins agrees, %.3f ns at %s" \
        $mode $corner [get_property $cut slack] [plain $cut_end]]
}
report_checks -path_delay max -digits 3 >> $report

# Report the resampler loop, the worst path among the resampler registers
set resampler [get_cells -hierarchical -quiet -filter "is_sequential == true" *u_resampler/*]
if {[llength $resampler] > 0} {
    set loop [lindex [find_timing_paths -path_delay max -from $resampler -to $resampler -sort_by_slack] 0]
    if {$loop ne ""} {
        puts [format "setup margin: %s %s: resampler loop %.3f ns from %s to %s" $mode $corner \
            [get_property $loop slack] [point [get_property $loop startpoint]] [point [get_property $loop endpoint]]]
    }
}

puts "setup margin: $mode $corner done, $failed failed"
