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
