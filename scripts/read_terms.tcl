# Terms of the worst buffer read

source [file join [file dirname [file normalize [info script]]] routed_timing.tcl]
open_routed_design $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)

# Find the worst path through the buffers' read data pins
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *_2P_* [[$inst getMaster] getName]]} {
        lappend pins {*}[get_pins [$inst getName]/B_DOUT*]
    }
}
set path [lindex [find_timing_paths -path_delay max -through $pins -group_path_count 1] 0]
if {$path eq ""} {
    puts "read terms: $mode no timed path through [llength $pins] read data pins"
    exit 1
}
set start [get_full_name [get_property $path startpoint]]
set end [get_full_name [get_property $path endpoint]]
set macro [file dirname $start]
set through [lmap pin $pins {expr {[file dirname [get_full_name $pin]] eq $macro ? $pin : [continue]}}]
puts "read terms: $mode worst read from $start to $end"

# Split one report of the path into its terms
proc path_terms {report} {
    set lines [split [string trim [read [set fh [open $report]]]] \n]
    close $fh
    set section launch
    foreach line $lines {
        if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]?\s*(.*)$} $line -> delay time text] &&
            ![regexp {^\s+(-?[\d.]+)\s+()(.*)$} $line -> time delay text]} {
            continue
        }
        if {$section eq "launch" && [string match "*data arrival time*" $text]} {
            set terms(arrival) $time
            set section capture
        } elseif {$section eq "launch" && [regexp {/B_CLK } $text]} {
            set terms(launch_clock) $time
        } elseif {$section eq "launch" && [regexp {/B_DOUT\[\d+\] } $text]} {
            set terms(access) $delay
            set read_out $time
        } elseif {$section eq "capture" && [string match "clock * (rise edge)" $text]} {
            set period $time
        } elseif {$section eq "capture" && [regexp {/CLK \(} $text]} {
            set terms(capture_clock) [expr {$time - $period}]
        } elseif {[string match "clock uncertainty" $text]} {
            set terms(uncertainty) $delay
        } elseif {[string match "clock reconvergence pessimism" $text]} {
            set terms(pessimism) $delay
        } elseif {[string match "library setup time" $text]} {
            set terms(setup) $delay
        } elseif {[string match "*slack*" $text]} {
            set terms(slack) $time
        }
    }
    foreach name {launch_clock access arrival capture_clock uncertainty pessimism setup slack} {
        if {![info exists terms($name)]} {
            puts "read terms: no $name in $report"
            exit 1
        }
    }
    set terms(wire) [expr {$terms(arrival) - $read_out}]
    set terms(period) $period
    set sum [expr {$period + $terms(capture_clock) + $terms(uncertainty) + $terms(pessimism) + $terms(setup) -
                   $terms(launch_clock) - $terms(access) - $terms(wire)}]
    if {abs($sum - $terms(slack)) > 0.002} {
        puts [format "read terms: the terms of %s add up to %.4f ns, not the slack %.4f ns" $report $sum $terms(slack)]
        exit 1
    }
    return [array get terms]
}

# Report the path with and without on-chip variation
set report $::env(CHECK_OUT)/read_terms_$mode.rpt
report_checks -path_delay max -from $start -through $through -to $end -format full_clock_expanded -digits 4 > $report
array set derated [path_terms $report]
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
report_checks -path_delay max -from $start -through $through -to $end -format full_clock_expanded -digits 4 \
    > $::env(CHECK_OUT)/read_terms_${mode}_no_ocv.rpt
array set plain [path_terms $::env(CHECK_OUT)/read_terms_${mode}_no_ocv.rpt]

foreach {name label} {launch_clock "clock at B_CLK" access "read access" wire "wire and buffers"
                      capture_clock "clock at the capture register" setup "setup" uncertainty "uncertainty"
                      pessimism "reconvergence pessimism" slack "slack"} {
    puts [format "read terms: %s %-30s %8.4f ns, %8.4f ns without OCV, OCV %7.4f ns" $mode $label \
        $derated($name) $plain($name) [expr {$derated($name) - $plain($name)}]]
}
puts "read terms: $mode done, 0 failed"
