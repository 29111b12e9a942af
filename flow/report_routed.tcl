# Routed timing of one mode at one corner

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/checks.tcl
open_stage $::env(BUILD)/$::env(FINAL_STAGE).odb
set ::clock_tree_built 1
read_constraints $::env(ROUTED_SDC)

set mode $::env(ROUTED_MODE)
set corner $::env(ROUTED_CORNER)
set report $::env(ROUTED_REPORT)

# Time on sign-off's parasitics of this corner, and stop where there are
# none. The router's own extraction puts the bond pad's metal on each port's
# net (9.62 pF on credit_channel[1], 1.85 pF on core_clk), which read the
# credit outputs 1.9 ns and a scan hop behind the lockup latch 1.3 ns worse
# than sign-off.
set spef $::env(ROUTED_SPEF)
if {![file readable $spef]} {
    set missing "routed: $mode $corner has no sign-off parasitics in $spef"
    set fh [open $report w]
    puts $fh $missing
    close $fh
    puts "Error: $missing"
    exit 1
}
read_spef $spef

# Stop on a loaded net that the file leaves without parasitics. Nets of one
# pin, and the port nets that join a port to its bond pad and pad cell
# without a wire, have none in sign-off's file either.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {[regexp -all {Found \d+ } $annotation] != 2} {
    puts "Error: cannot read the parasitic annotation of $spef"
    exit 1
}
set block [ord::get_db_block]
set bare {}
set skipped 0
foreach line [split $annotation "\n"] {
    set driver [string map {\\ {}} [string trim $line]]
    if {$driver eq "" || [string match Found* $driver]} {
        continue
    }
    if {[string first / $driver] < 0} {
        set term [$block findBTerm $driver]
    } else {
        set term [$block findITerm $driver]
    }
    if {$term eq "NULL"} {
        dict set bare $driver 1
        continue
    }

    # Pass an open output, such as a spare cell's, which loads nothing
    if {[$term getNet] eq "NULL"} {
        incr skipped
        continue
    }
    set net [$term getNet]
    set core_pins 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(PAD|COVER)} [[[$iterm getInst] getMaster] getType]]} {
            incr core_pins
        }
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2 || ([$net getWire] eq "NULL" && $core_pins == 0)} {
        incr skipped
    } else {
        dict set bare [$net getName] 1
    }
}
if {[dict size $bare] > 0} {
    puts "Error: [dict size $bare] loaded nets have no parasitics in $spef, among them [lrange [dict keys $bare] 0 4]"
    exit 1
}
puts "parasitics: $spef, every loaded net annotated ($skipped port, one-pin or open drivers without)"

proc summary {label} {
    return [format "routed: %s %s %s, WNS %.3f ns, TNS %.3f ns, hold %.3f ns, hold TNS %.3f ns" \
        $::mode $::corner $label [sta::worst_slack -max] [sta::total_negative_slack -max] \
        [sta::worst_slack -min] [sta::total_negative_slack -min]]
}
set whole [summary "as constrained"]
puts $whole
set fh [open $report w]
puts $fh "$whole\n"
puts $fh "Parasitics: $spef\n"
close $fh
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end -digits 3 >> $report

# Report it again without the scan hops, as the placed timing does: the scan
# data pins and the lockup latches serve shift alone, but the flops' Liberty
# puts no condition on their checks
if {$mode ne "shift"} {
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
    puts $functional
    set fh [open $report a]
    puts $fh "\n$functional\n"
    close $fh
}

# Report the worst ends and paths of each kind, and the clocks
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 1 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report
report_clock_skew -digits 3 >> $report
report_clock_latency -digits 3 >> $report
