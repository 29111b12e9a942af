# Global placement

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/checks.tcl
open_stage $::env(BUILD)/5_scan_swap.odb

# Hold the layout to its constraints, macros and supplies before placing
read_constraints $::env(PLACE_SDC)
check_constrained
check_macros
check_supplies

set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place timing-driven unless the settings turn it off; the scan data pins
# loop on their own flops until the stitch, so they bring no false paths
set options [list -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)]
if {$::env(TIMING_DRIVEN)} {
    lappend options -timing_driven
}
global_placement {*}$options
connect_supplies

estimate_parasitics -placement
report_worst_slack -max
puts "place: global placement at density $::env(PLACE_DENSITY), worst slack [format %.3f [sta::worst_slack_cmd max]] ns"

save_stage 6_global_place
