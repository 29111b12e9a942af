# First ECO on the routed database

set ::both_corners 1
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/timing.tcl
open_stage $::env(ECO_START)
read_tree_constraints
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(ECO_BUILD)
source $::env(ECO_CONES)

proc plain {name} {
    return [string map {\\ {}} $name]
}
proc db_name {name} {
    return [string map {/ \\/ [ \\[ ] \\]} $name]
}
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    return $inst
}
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Note each cell's master and place and each net's pins, to find later what
# the ECO added, moved or rewired
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc pin_list {net} {
    return [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [pin_list $net]
    }
}

# Take the fill cells out and note them, to put back all that the new cells
# leave free
set fillers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
global_route -start_incremental
puts "eco: [llength $fillers] fill cells taken out"

# Nets that carry the same signal as a net through buffers and delay cells,
# which the layout added after synthesis
proc copies_of {net} {
    set found [list $net]
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf_\d+|dlygate\w+)$} [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [lsearch -exact $found [$output getNet]] < 0} {
                lappend found [$output getNet]
                lappend todo [$output getNet]
            }
        }
    }
    return $found
}

# Net of the layout that drives a cone's input, nearest to a place: the
# register's own output or a buffered copy of it. A clock pin takes a leaf of
# the tree that clocks registers.
proc source_net {reference place {clock 0}} {
    lassign $reference kind inst_name pin
    if {$kind ne "cut"} {
        error "eco: no source for $reference"
    }
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: $inst_name of the new netlist is not in the layout"
    }
    set root [[$inst findITerm $pin] getNet]
    set copies [copies_of $root]

    # A changed register's old data net, with its delay cells, is the copy
    # that its new gate takes
    set old_data [lmap net $copies {expr {[lsearch -exact [dict values $::rewired] $net] >= 0 ? $net : [continue]}}]
    if {[llength $old_data]} {
        set copies $old_data
    }
    set best ""
    foreach net $copies {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        if {$clock && ![llength [lsearch -all -inline [lmap iterm [$net getITerms] {
                expr {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]}}] 1]]} {
            continue
        }
        set far [distance [centre_of [$driver getInst]] $place]
        if {$best eq "" || $far < $best_far} {
            set best $net
            set best_far $far
        }
    }
    if {$best eq ""} {
        error "eco: no net of the layout carries $inst_name/$pin"
    }
    return $best
}

# Create the changed registers that the layout lacks, as scan flops, where
# the registers that their cone starts from stand
set new_cells {}
set new_registers {}
set scan_master {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
foreach register $eco_registers {
    lassign $register name master connections
    if {[find_inst $name] ne "NULL"} {
        continue
    }
    if {![dict exists $scan_master $master]} {
        error "eco: no scan flop for $master"
    }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_master $master]] [db_name $name]]
    [$inst findITerm Q] connect [odb::dbNet_create $block [db_name [regsub {\$_DFF\w*$} $name {}]]]
    lappend new_cells $inst
    lappend new_registers $inst
    puts "eco: new register $name ([dict get $scan_master $master])"
}

# Create the cone cells and their nets
array set cone_net {}
proc cone_net {name} {
    global cone_net block
    if {![info exists cone_net($name)]} {
        set cone_net($name) [odb::dbNet_create $block $name]
    }
    return $cone_net($name)
}
foreach cell $eco_cells {
    lassign $cell name master origin connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend new_cells $inst
    foreach connection $connections {
        if {[lindex $connection 1] eq "new"} {
            [$inst findITerm [lindex $connection 0]] connect [cone_net [lindex $connection 2]]
        }
    }
}
puts "eco: [llength $eco_cells] cone cells created"

# Place each new cell first at the middle of the old cells that it shares a
# small net with, then at that of its new neighbours
proc neighbours_middle {inst want_old} {
    global before
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 6} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} {
                continue
            }
            set old [dict exists $before [$cell getName]]
            if {($want_old && $old) || (!$want_old && [$cell getPlacementStatus] ne "NONE")} {
                lassign [centre_of $cell] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {[info exists ::cut_sources($inst)]} {
        foreach cell $::cut_sources($inst) {
            set old [dict exists $before [$cell getName]]
            if {($want_old && $old) || (!$want_old && [$cell getPlacementStatus] ne "NONE")} {
                lassign [centre_of $cell] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} {
        return ""
    }
    return [list [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}] \
                 [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]]
}

# The cone inputs are joined once the cells have a place, so that each takes
# the copy of its signal nearest to it. Registers of the layout stand first.
proc join_inputs {inst connections} {
    global block
    foreach connection $connections {
        lassign $connection pin kind
        if {$kind eq "new"} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$kind eq "const"} {
            error "eco: constant inputs are not handled ($pin of [$inst getName])"
        }
        if {$kind eq "port"} {
            set net [$block findNet [lindex $connection 2]]
        } else {
            set net [source_net [lrange $connection 1 end] [centre_of $inst] [expr {$pin eq "CLK"}]]
        }
        $iterm connect $net
    }
}

# Old registers: their data pin moves from the old net to the cone's output
set rewired {}
foreach register $eco_registers {
    lassign $register name master connections
    set inst [find_inst $name]
    foreach connection $connections {
        lassign $connection pin kind net_name
        if {$pin ne "D"} {
            continue
        }
        set iterm [$inst findITerm D]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set rewired [$inst getName] $old
            $iterm disconnect
        }
        $iterm connect [cone_net $net_name]
    }
}

# Place in passes: cells beside old cells first, then the rest beside those.
# A cone cell counts the registers that its inputs come from, which are
# joined once it stands.
foreach cell $eco_cells {
    lassign $cell name master origin connections
    set inst [find_inst $name]
    foreach connection $connections {
        lassign $connection pin kind source
        if {$kind eq "cut" && [set cell_of_source [find_inst $source]] ne "NULL"} {
            lappend cut_sources($inst) $cell_of_source
        }
    }
}
set unplaced [lmap cell $eco_cells {find_inst [lindex $cell 0]}]
foreach inst $new_registers {
    lappend unplaced $inst
}
foreach want_old {1 0 0 0} {
    set left {}
    foreach inst $unplaced {
        set middle [neighbours_middle $inst $want_old]
        if {$middle eq ""} {
            lappend left $inst
            continue
        }
        $inst setLocation {*}$middle
        $inst setPlacementStatus PLACED
    }
    set unplaced $left
}
if {[llength $unplaced]} {
    error "eco: no place found for [llength $unplaced] new cells"
}

# Join the cone inputs and the new registers' clocks and resets
foreach cell $eco_cells {
    lassign $cell name master origin connections
    join_inputs [find_inst $name] $connections
}
foreach register $eco_registers {
    lassign $register name master connections
    set inst [find_inst $name]
    if {[lsearch -exact $new_registers $inst] < 0} {
        continue
    }
    join_inputs $inst [lsearch -all -inline -index 0 -not $connections D]
}

# Sweep the gates that drove only the rewired data pins
set removed {}
set sweep [dict values $rewired]
while {[llength $sweep]} {
    set sweep [lassign $sweep net]
    if {[llength [$net getITerms]] != 1 || [$net getBTerms] ne ""} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend sweep [$iterm getNet]
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "eco: [llength $removed] gates left dead and removed"

# Net at the head of a chain of buffers, such as a clock tree's root
proc buffer_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Stitch each new register into the nearest chain of its clock, behind the
# nearest flop of that clock
set chain_lines [split [string trimright [read [set fh [open $::env(ECO_CHAINS_IN)]]] "\n"] "\n"]
close $fh
foreach inst $new_registers {
    set clock_net [[$inst findITerm CLK] getNet]
    set clock_root [buffer_root $clock_net]
    set best ""
    for {set k 0} {$k < [llength $chain_lines]} {incr k} {
        set fields [lindex $chain_lines $k]
        if {[llength $fields] != 4 || [lindex $fields 2] ne "flop"} {
            continue
        }
        set flop [find_inst [lindex $fields 1]]
        if {$flop eq "NULL"} {
            error "eco: chain cell [lindex $fields 1] is not in the layout"
        }
        if {[buffer_root [[$flop findITerm CLK] getNet]] ne $clock_root} {
            continue
        }
        set next [lindex $chain_lines [expr {$k + 1}]]
        if {[lindex $next 0] eq "end" || [lindex $next 2] ne "flop"} {
            continue
        }
        set far [distance [centre_of $flop] [centre_of $inst]]
        if {$best eq "" || $far < $best_far} {
            set best $k
            set best_far $far
        }
    }
    if {$best eq ""} {
        error "eco: no chain flop shares the clock of [$inst getName]"
    }
    set previous [find_inst [lindex [lindex $chain_lines $best] 1]]
    set next [find_inst [lindex [lindex $chain_lines [expr {$best + 1}]] 1]]
    set scan_input [$next findITerm SCD]
    set chain_net [$scan_input getNet]
    $scan_input disconnect
    [$inst findITerm SCD] connect $chain_net
    $scan_input connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCE] connect [[$previous findITerm SCE] getNet]
    set position [lindex [lindex $chain_lines $best] 0]
    set line [format "%d %s flop %s" [expr {$position + 1}] [plain [$inst getName]] [plain [$clock_net getName]]]
    set chain_lines [linsert $chain_lines [expr {$best + 1}] $line]
    puts "eco: [plain [$inst getName]] stitched behind [plain [$previous getName]], [format %.0f [expr {$best_far / 1000.0}]] um away"
}

# Number the chains' cells again and write the chain file of the ECO
set fh [open $out/scan_chains.txt w]
set position 0
foreach line $chain_lines {
    if {[string match #* $line]} {
        puts $fh $line
    } elseif {[lindex $line 0] in {chain end}} {
        set position 0
        puts $fh $line
    } else {
        puts $fh [regsub {^\d+} $line [incr position]]
    }
}
close $fh

# Legalize the new cells with every old cell locked
connect_supplies
proc unchanged {inst} {
    return [expr {[dict exists $::before [$inst getName]] &&
                  [dict get $::before [$inst getName]] eq
                  [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
}
proc legalize {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize

# Repair only what the ECO made: every old cell and untouched net is kept
proc touched_nets {} {
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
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
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $::pins_before $name] ||
                                  [dict get $::pins_before $name] ne [pin_list $net])} {
            dict set touched $name $net
        }
    }
    return $touched
}
proc hold_old {flag} {
    set touched [touched_nets]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[unchanged $inst]} {
            $inst setDoNotTouch $flag
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
            $net setDoNotTouch $flag
        }
    }
}

# Buffer the stop signal and mend hold on the new paths, timed on estimates
# of the new wires. The serializer registers' clock arrives late, so each of
# their data pins needs delay, as the old data nets already have.
hold_old 1
estimate_parasitics -placement
set_max_capacitance $::env(ECO_MAX_CAP) [current_design]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
legalize
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
legalize
hold_old 0

# Keep the new cells off the wires of channel 7's resampler, whose phase loop
# has the least setup slack of the design: a new cell whose pins come near
# them is moved out of the way behind a placement blockage
set loop_nets {}
foreach inst [$block getInsts] {
    if {[string match {*g_channel?\[7?\].u_channel?/u_resampler?/*} [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                dict set loop_nets [$net getName] $net
            }
        }
    }
}
proc pin_boxes {inst margin} {
    set boxes {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
            continue
        }
        set box [$iterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    return $boxes
}
proc overlaps {box areas} {
    foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            return 1
        }
    }
    return 0
}
proc lower_shapes_near {net areas} {
    if {![overlaps [[$net getWire] getBBox] $areas]} {
        return 0
    }
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set layer [[[$shape getTechVia] getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer in {Metal1 Metal2} && [overlaps [$shape getBox] $areas]} {
            return 1
        }
    }
    return 0
}
set margin [ord::microns_to_dbu 0.5]
set blockages {}
for {set round 1} {$round <= 5} {incr round} {
    set in_way {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} {
            continue
        }
        set areas [pin_boxes $inst $margin]
        lassign [centre_of $inst] x y
        dict for {name net} $loop_nets {
            if {[lower_shapes_near $net $areas]} {
                lappend in_way $inst
                break
            }
        }
    }
    if {![llength $in_way]} {
        break
    }
    foreach inst $in_way {
        set box [$inst getBBox]
        lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "eco: round $round moves [llength $in_way] new cells off the resampler of channel 7"
    legalize
}
if {[llength $in_way]} {
    error "eco: new cells still stand at the resampler of channel 7"
}
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
connect_supplies
check_placement

# Take the wires off every net whose pins changed or moved, and route those
# nets alone
set touched [touched_nets]

# Wires on Metal1 and Metal2 at a new cell's pins shut them in, so those
# nets give way and are routed again
set new_pins {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend new_pins {*}[pin_boxes $inst $margin]
    }
}
set given_way {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    if {[lower_shapes_near $net $new_pins]} {
        dict set touched [$net getName] $net
        lappend given_way [$net getName]
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets of new, moved or rewired cells to route"
global_route -end_incremental

# Hold every other wire in place: the router moves routed neighbours to make
# way, but not special nets. Each held net takes its shapes as special wires
# for the route and gives them up after it, so its own wires stay as they were.
set held {}
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    $net setSpecial
    lappend held $net
}
puts "eco: [llength $held] routed nets held in place, [llength $given_way] over new cells routed again"
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}

# Put back every fill cell that no new cell covers, then fill the gaps left
set new_boxes {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        set box [$inst getBBox]
        lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set restored 0
foreach filler $fillers {
    lassign $filler name master location orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    if {[overlaps [$inst getBBox] $new_boxes]} {
        odb::dbInst_destroy $inst
    } else {
        $inst setPlacementStatus PLACED
        incr restored
    }
}
filler_placement -prefix ECO1_FILL_ $::env(FILL_CELLS)
connect_supplies
check_placement -verbose
check_supplies
puts "eco: [expr {[llength $fillers] - $restored}] fill cells gave way to new cells"

# Count what changed against the start
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $before $name]} {
        lappend added "[plain $name] [[$inst getMaster] getName]"
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized [plain $name]
    } elseif {[lrange [dict get $before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
        lappend moved [plain $name]
    }
}
set fh [open $out/eco_changes.txt w]
puts $fh "# cells added, resized and moved, and nets routed again by the ECO"
foreach cell $added { puts $fh "added $cell" }
foreach cell $removed { puts $fh "removed [plain $cell]" }
foreach cell $resized { puts $fh "resized $cell" }
foreach cell $moved { puts $fh "moved $cell" }
foreach name [lsort [dict keys $touched]] { puts $fh "rerouted [plain $name]" }
close $fh
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved, [dict size $touched] nets routed again"

# Router markers, antennas and timing on extracted wires
set report $out/reports/eco_drc.rpt
detailed_route -check_only -output_drc $report
set markers [regexp -all {violation type:} [read [set fh [open $report]]]]
close $fh
puts "eco: $markers router markers (report in $report)"
puts "eco: [check_antennas] antenna violations"
# Time as the stage before did: port paths are left to sign-off, since this
# extraction counts the bond pads into the port nets
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
foreach mode {shift flow} {
    set_mode $mode
    set_false_path -from [all_inputs]
    set_false_path -to [all_outputs]
}
report_corners eco

write_db $out/eco.odb
write_def $out/eco.def
write_verilog $out/eco.v
