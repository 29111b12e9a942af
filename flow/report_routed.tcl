# Routed timing of one mode at one corner

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/checks.tcl
open_stage $::env(BUILD)/$::env(FINAL_STAGE).odb
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set ::clock_tree_built 1
read_constraints $::env(ROUTED_SDC)

set mode $::env(ROUTED_MODE)
set corner $::env(ROUTED_CORNER)
set report $::env(ROUTED_REPORT)
proc summary {label} {
    return [format "routed: %s %s %s, WNS %.3f ns, TNS %.3f ns, hold %.3f ns, hold TNS %.3f ns" \
        $::mode $::corner $label [sta::worst_slack -max] [sta::total_negative_slack -max] \
        [sta::worst_slack -min] [sta::total_negative_slack -min]]
}
set whole [summary "as constrained"]
puts $whole
set fh [open $report w]
puts $fh "$whole\n"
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
