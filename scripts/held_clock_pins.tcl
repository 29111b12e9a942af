# Held pins of clock-path cells

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/checks.tcl

set odb $::env(HELD_ODB)
set spef $::env(HELD_SPEF)
set sdc $::env(HELD_SDC)
set report $::env(HELD_REPORT)
foreach input [list $odb $spef $sdc] {
    if {![file readable $input]} {
        puts "Error: cannot read $input"
        exit 1
    }
}

open_stage $odb
set ::clock_tree_built 1
read_constraints $sdc
read_spef $spef
set block [ord::get_db_block]
puts "held: $odb with [file tail $sdc] on [file tail $spef]"

# Gather the clock-path cells: every cell with a clock on an output, and
# every cell that a clock enters other than at a register's clock pin. The
# second takes in a clock gate whose output the mode stops.
set clock_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isFiller]} {
        continue
    }
    set passed {}
    set stopped {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || !([$iterm isOutputSignal] || [$iterm isInputSignal])} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        if {[$iterm isOutputSignal]} {
            lappend passed {*}$clocks
        } elseif {![get_property $pin is_register_clock]} {
            lappend stopped {*}$clocks
        }
    }
    if {[llength $passed] > 0} {
        dict set clock_cells [$inst getName] [join [lsort -unique $passed] {, }]
    } elseif {[llength $stopped] > 0} {
        dict set clock_cells [$inst getName] "[join [lsort -unique $stopped] {, }] (stopped)"
    }
}
if {[dict size $clock_cells] == 0} {
    puts "Error: no cell drives a clock under $sdc"
    exit 1
}
puts "held: [dict size $clock_cells] clock-path cells"

# Find their inputs that carry no clock and hold a constant
set held {}
dict for {name clocks} $clock_cells {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[llength [get_property $pin clocks]] > 0} {
            continue
        }
        set value [sta::pin_sim_logic_value $pin]
        if {$value in {0 1}} {
            set arc no
            foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                if {[llength [get_timing_edges -from $pin -to $output]] > 0} {
                    set arc yes
                }
            }
            lappend held [list $pin $iterm $value $clocks $arc]
        }
    }
}
puts "held: [llength $held] held pins on clock-path cells"

# Stop on a held net without parasitics, whose slew would be an estimate
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {[regexp -all {Found \d+ } $annotation] != 2} {
    puts "Error: cannot read the parasitic annotation of $spef"
    exit 1
}
set unannotated {}
foreach line [split $annotation "\n"] {
    dict set unannotated [string map {\\ {}} [string trim $line]] 1
}

# Time the held nets with the case analysis taken off. The layout tool gives
# a net held by case analysis no slew, where the sign-off timer still carries
# the net's own slew through the pin's arcs into the cell's output; timing
# the nets free gives that slew. The mode constraints hold ports alone, so a
# pin that stays constant is held by a tie.
set case_ports {}
foreach port [all_inputs] {
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
        lappend case_ports [get_full_name $port]
        unset_case_analysis $port
    }
}
puts "held: case analysis taken off [join $case_ports {, }]"

set rows {}
foreach entry $held {
    lassign $entry pin iterm value clocks arc
    set net [$iterm getNet]
    set drivers {}
    set loads 0
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [string map {\\ {}} [[$other getInst] getName]/[[$other getMTerm] getName]]
            lassign [[$other getInst] getLocation] dx dy
            lassign [[$iterm getInst] getLocation] lx ly
            set distance [format %.0f [ord::dbu_to_microns [expr {abs($dx - $lx) + abs($dy - $ly)}]]]
            lappend drivers "$driver ([[[$other getInst] getMaster] getName], $distance um)"
            if {[dict exists $unannotated $driver]} {
                puts "Error: held net [get_full_name [get_nets -of_objects $pin]] has no parasitics in $spef"
                exit 1
            }
        } else {
            incr loads
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            lappend drivers "[$port getName] (port)"
        } else {
            incr loads
        }
    }
    set free [sta::pin_sim_logic_value $pin]
    set source [expr {$free in {0 1} ? "tie" : "case"}]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set net_name [get_full_name [get_nets -of_objects $pin]]
    lappend rows [list $slew [get_full_name $pin] $master $value $source $arc $net_name [join $drivers {, }] $loads $clocks]
}
set rows [lsort -real -decreasing -index 0 $rows]

# Write the table, slowest net first, and mark the nets above the limit. At
# a clock mux's select arcs the sign-off timer gave the output 4.5 ps more
# slew at 0.40 ns on the select, 10 ps at 0.63 ns and 19 ps at 1.0 ns, the
# last 11 ps of link clock latency. The plan's limit of 0.3 ns keeps that to
# a few ps.
set limit [expr {[info exists ::env(HELD_SLEW_LIMIT)] ? $::env(HELD_SLEW_LIMIT) : 0.3}]
set fh [open $report w]
puts $fh "Held pins of clock-path cells"
puts $fh "Layout: $odb"
puts $fh "Constraints: $sdc (case analysis on [join $case_ports {, }])"
puts $fh "Parasitics: $spef"
puts $fh "Slew: max of rise and fall at the pin, ns, with the case analysis off; limit $limit ns"
puts $fh "Arc: whether the pin has a timing arc to an output of its cell"
puts $fh "Driver: the net's driving cell, with its Manhattan distance from the held cell's origin\n"
puts $fh [format "%-7s %-72s %-16s %-5s %-6s %-4s %-36s %-6s %-5s %-24s %s" \
    slew pin cell value source arc net fanout over clocks driver]
set over 0
set over_arcs 0
foreach row $rows {
    lassign $row slew name master value source arc net drivers loads clocks
    set mark -
    if {$slew > $limit} {
        set mark OVER
        incr over
        if {$arc} {
            incr over_arcs
        }
    }
    set line [format "%-7.3f %-72s %-16s %-5s %-6s %-4s %-36s %-6d %-5s %-24s %s" \
        $slew $name $master $value $source $arc $net $loads $mark $clocks $drivers]
    puts $fh $line
    puts "held: $line"
}
set summary "[llength $rows] held pins, $over above $limit ns, $over_arcs of them with an arc to the clock output"
puts $fh "\n$summary"
close $fh
if {$over > 0} {
    puts "held: FAIL, $summary, in $report"
    exit 1
}
puts "held: PASS, $summary, in $report"
