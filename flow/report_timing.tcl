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

# Report it again without the scan data pins. Scan enable is held at 0 by
# the mode's case analysis, so scan data never reaches a flop, but the cells'
# Liberty puts no condition on the SCD checks and so times every scan hop.
set scan_data {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend scan_data [get_pins [$inst getName]/SCD]
    }
}
set_false_path -to $scan_data
set functional [summary "without scan data pins"]
puts $whole
puts $functional
set fh [open $report a]
puts $fh "\n$whole\n$functional\n\nFive worst functional endpoints\n"
close $fh
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
