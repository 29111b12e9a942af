# Fill cells and final checks

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/checks.tcl
open_stage $::env(BUILD)/11_detail_route.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Fill the rows with plain fill cells; decap cells break rule M1.b in the kit's deck
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement -verbose
check_supplies

# Count what is left for the ECO: router markers, antennas and open wires
set report $::env(BUILD)/reports/final_drc.rpt
detailed_route -check_only -output_drc $report
set markers [regexp -all {violation type:} [read [set fh [open $report]]]]
close $fh
puts "final: $markers router markers (report in $report)"
puts "final: [check_antennas] antenna violations"

save_stage 12_final
write_verilog $::env(BUILD)/12_final.v

# Write the keep-out box in microns, which the fill of the GDS leaves empty
set fh [open $::env(BUILD)/keepout.txt w]
puts $fh [lmap value [keepout_box] {ord::dbu_to_microns $value}]
close $fh
