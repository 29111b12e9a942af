# Global route

set ::both_corners 1
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/timing.tcl
open_stage $::env(BUILD)/9_cts.odb
read_tree_constraints
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep part of each layer's tracks for detailed routing, most on the crowded
# lower layers that the cells' pins and the SRAM channels load
foreach {layer share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

# Route, and stop on overflow
set congestion $::env(BUILD)/reports/congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion
puts "route: global route done, congestion report in $congestion"

# Repair timing on the routes: setup, then hold at both corners
estimate_parasitics -global_routing
report_corners route
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Repair the loads again, since setup repair strings new buffers
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Drive each held pin of a clock-path cell from a buffer beside it, since
# repair holds those nets only to the Liberty's slew limit
drive_held_pins $::env(HELD_MODE_SDCS) $::env(HELD_BUFFER)
connect_supplies
detailed_placement
check_placement
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion

# Write an empty congestion report where the router wrote none, which it does
# when no gcell is over capacity; a report of an earlier run would stay
if {![file exists $congestion]} {
    set fh [open $congestion w]
    puts $fh "# no gcell over capacity"
    close $fh
}

# Repair antennas with a margin below the allowed ratios, since the detailed
# routes run longer than the global ones
repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
connect_supplies
check_placement
puts "route: [check_antennas] antenna violations left on the global routes"

estimate_parasitics -global_routing
report_clock_arrivals route
report_sram_leads route
report_corners route
save_stage 10_global_route
