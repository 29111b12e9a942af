# ECO on the routed database

set ::both_corners 1
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/timing.tcl
open_stage $::env(BUILD)/12_final.odb
read_tree_constraints
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# Time on sign-off's parasitics of the filled layout, a file for each
# corner. The router's own extraction counts the bond pad and the pad's metal
# into each port's net (1.85 pF on spi_mosi, where sign-off reads 0.19 pF),
# and so into the clock's common path: it read a resampler path 0.50 ns
# better than sign-off, 0.17 ns of that in reconvergence pessimism. Nets
# that the repairs change are estimated from their global routes.
read_spef $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
foreach mode {shift flow} {
    set_mode $mode
    set_false_path -from [all_inputs]
    set_false_path -to [all_outputs]
}
report_corners eco

# Note each cell's master and place and each net's pin count, so that the
# nets of new, resized, moved and removed cells can be found after the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
}

# Repair with the fill cells out. Loads are held under ECO_MAX_CAP, since
# the repairs' own margin left nets of 0.27 pF on drivers limited to 0.3 pF,
# which sign-off read at 0.31 pF.
remove_fillers
global_route -start_incremental
set_max_capacitance $::env(ECO_MAX_CAP) [current_design]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Repair the loads again, since setup repair strings new buffers
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Size up the buffer of each macro clock pin that slews more than
# ECO_MACRO_CLOCK_SLEW. Repair leaves clock nets alone, and the only tree net
# early enough for an SRAM's lead can stand a millimetre from it, with the
# buffer beside that net's driver.
set_mode flow
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
    if {![string match *CLK [get_full_name $pin]]} {
        continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    set size [lsearch $::env(ECO_CLOCK_BUFFERS) [get_property $cell ref_name]]
    while {[get_property $pin slew_max] > $::env(ECO_MACRO_CLOCK_SLEW)} {
        if {$size < 0 || $size + 1 == [llength $::env(ECO_CLOCK_BUFFERS)]} {
            puts [format "Error: %s slews %.3f ns behind %s, which has no larger size" [get_full_name $pin] \
                [get_property $pin slew_max] [get_property $cell ref_name]]
            exit 1
        }
        incr size
        replace_cell $cell [lindex $::env(ECO_CLOCK_BUFFERS) $size]
        puts [format "eco: %s sized to %s, %s slews %.3f ns" [get_full_name $cell] [lindex $::env(ECO_CLOCK_BUFFERS) $size] \
            [get_full_name $pin] [get_property $pin slew_max]]
    }
}
connect_supplies

# Legalize with the unchanged cells locked, so that only new and resized
# cells move
proc unchanged {inst} {
    set name [$inst getName]
    return [expr {[dict exists $::before $name] &&
                  [dict get $::before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Take the wires off every net whose pins changed or moved, then route them
set touched {}
foreach inst [$block getInsts] {
    if {[unchanged $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins_before $name] ||
                              [dict get $pins_before $name] != [llength [$net getITerms]])} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets of new, resized or moved cells routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

# Fill cells again, and the final counts
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement -verbose
check_supplies
set report $::env(BUILD)/reports/eco_drc.rpt
detailed_route -check_only -output_drc $report
set markers [regexp -all {violation type:} [read [set fh [open $report]]]]
close $fh
puts "eco: $markers router markers (report in $report)"
puts "eco: [check_antennas] antenna violations"

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_clock_arrivals eco
report_sram_leads eco
report_corners eco

save_stage 13_eco
write_verilog $::env(BUILD)/13_eco.v
