# Repair and detailed placement

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/checks.tcl
open_stage $::env(BUILD)/7_scan_stitch.odb
read_constraints $::env(PLACE_SDC)
estimate_credit_clocks
set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Repair slew, load and fanout, then setup, on placement estimates
estimate_parasitics -placement
repair_design
repair_timing -setup
connect_supplies

# Legalize
detailed_placement
check_placement -verbose
check_supplies
estimate_parasitics -placement
puts [format "place: detailed placement, worst setup slack %.3f ns" [sta::worst_slack -max]]

save_stage 8_detail_place
