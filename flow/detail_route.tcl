# Detailed route

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/checks.tcl
open_stage $::env(BUILD)/10_global_route.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route on the global guides. The time limit ends a route that stops
# converging, with its violations left in the report.
set report $::env(BUILD)/reports/route_drc.rpt
detailed_route -output_drc $report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
    -verbose 1
set violations [detailed_route -check_only -output_drc $report]
puts "route: detailed route done, $violations violations left (report in $report)"
puts "route: [check_antennas] antenna violations"

save_stage 11_detail_route
