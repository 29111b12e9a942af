# Global placement

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/checks.tcl
open_stage $::env(BUILD)/5_scan_swap.odb

# Hold the layout to its constraints, macros and supplies before placing
read_constraints $::env(PLACE_SDC)
check_constrained
check_sram_paths
check_macros
check_supplies

set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep the corridor between the macro column and the keep-out free of
# cells. Every route to the cells north of the keep-out's south edge runs
# through it, and with cells in it its gcells overflowed.
if {$::env(CORRIDOR_FREE)} {
    lassign [keepout_box] keep_x keep_y keep_right keep_top
    set column_right 0
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] && [$box yMax] > $keep_y} {
            set column_right [expr {max($column_right, [$box xMax])}]
        }
    }
    set corridor [lmap value [list [expr {$column_right + [ord::microns_to_dbu $::env(MACRO_HALO)]}] $keep_y $keep_x $keep_top] {
        ord::dbu_to_microns $value
    }]
    create_blockage -region $corridor
    puts "place: corridor {$corridor} um kept free of cells"
}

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
