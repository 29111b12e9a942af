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
estimate_credit_clocks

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

# Guide each channel's tile to its street, and the table's logic with the
# fetch unit to the table's street. The placer sees no macro between two
# streets, so unguided it put three tiles of the north street into the south
# one, and their routes overflowed the gaps beside the middle rows. A guide
# holds its own cells and no others, so it serves global placement alone:
# repair buffers, which join no guide, were legalized up to 1.4 mm away.
if {$::env(STREET_GUIDES)} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set buffers {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq $::env(BUFFER_MACRO)} {
            regexp {\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> channel
            lappend buffers [list $channel $inst]
        } elseif {$master eq $::env(TABLE_MACRO)} {
            set table [$inst getBBox]
        }
    }
    set bottom [tcl::mathfunc::min {*}[lmap entry $buffers {[[lindex $entry 1] getBBox] yMin}]]
    set top [tcl::mathfunc::max {*}[lmap entry $buffers {[[lindex $entry 1] getBBox] yMax}]]
    set middle [expr {($bottom + $top) / 2}]
    set right [tcl::mathfunc::max {*}[lmap entry $buffers {[[lindex $entry 1] getBBox] xMax}]]

    # Bound each street by the pin edges that face it: the rows below it
    # face north (MX), the rows above it south (R0)
    set half_of {}
    foreach entry $buffers {
        lassign $entry channel inst
        set box [$inst getBBox]
        set half [expr {[$box yMax] <= $middle ? "south" : "north"}]
        dict set half_of $channel $half
        if {[$inst getOrient] eq "MX"} {
            dict lappend lows $half [$box yMax]
        } else {
            dict lappend highs $half [$box yMin]
        }
    }
    set boxes {}
    foreach half {south north} {
        dict set boxes $half [list [$core xMin] [tcl::mathfunc::max {*}[dict get $lows $half]] \
            $right [tcl::mathfunc::min {*}[dict get $highs $half]]]
    }
    set bottom [tcl::mathfunc::min {*}[lmap entry $buffers {[[lindex $entry 1] getBBox] yMin}]]
    dict set boxes table [list [$table xMin] [$table yMax] [$table xMax] $bottom]

    # Guide the output packer and the serializer's clock registers into the
    # strip below the keep-out, by the serializer pads. Placed freely, the
    # divider and the forwarded clock's register once stood 1.6 mm from the
    # clock mux, and the divided clock's tree came 2.7 ns late.
    if {$::env(SERIALIZER_GUIDE)} {
        lassign [keepout_box] keep_x keep_y
        dict set boxes serializer [list $keep_x [$core yMin] [$core xMax] $keep_y]
    }

    # Make the guides and fill them by the names of the units
    foreach {name box} $boxes {
        set region [odb::dbRegion_create $block ${name}_street]
        odb::dbBox_create $region {*}$box
        set group($name) [odb::dbGroup_create $region ${name}_street]
    }
    set guided [dict map {name box} $boxes {expr 0}]
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^u_core/g_channel\[(\d+)\]\.} $name -> channel]} {
            set street [dict get $half_of $channel]
        } elseif {[regexp {^u_core/(u_desc_table|u_desc_fetch)/} $name]} {
            set street table
        } elseif {[dict exists $boxes serializer] && [regexp {^u_core/(u_out_packer/|u_clock_reset/ser_)} $name]} {
            set street serializer
        } else {
            continue
        }
        if {![[$inst getMaster] isBlock]} {
            $group($street) addInst $inst
            dict incr guided $street
        }
    }
    dict for {name count} $guided {
        puts "place: $count cells guided to the $name guide {[lmap value [dict get $boxes $name] {ord::dbu_to_microns $value}]} um"
    }
}

# Place timing-driven unless the settings turn it off; the scan data pins
# loop on their own flops until the stitch, so they bring no false paths
set options [list -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)]
if {$::env(TIMING_DRIVEN)} {
    lappend options -timing_driven
}
global_placement {*}$options
connect_supplies

# Take the guides off once the cells stand in their streets, so that the
# repair and clock buffers of later stages may stand among them
if {$::env(STREET_GUIDES)} {
    foreach region [$block getRegions] {
        foreach member [$region getGroups] {
            odb::dbGroup_destroy $member
        }
        odb::dbRegion_destroy $region
    }
}

estimate_parasitics -placement
report_worst_slack -max
puts "place: global placement at density $::env(PLACE_DENSITY), worst slack [format %.3f [sta::worst_slack_cmd max]] ns"

save_stage 6_global_place
