# Release 2.2 patch on release 2.1's routed database

set ::both_corners 1
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/timing.tcl
open_stage $::env(ECO_START)
read_tree_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set out $::env(ECO_BUILD)

proc db_name {name} {
    return [string map {/ \\/ [ \\[ ] \\]} $name]
}
proc plain {name} {
    return [string map {\\ {}} $name]
}
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    if {$inst eq "NULL"} {
        error "patch: no cell $name in the layout"
    }
    return $inst
}
proc find_net {name} {
    set net [[ord::get_db_block] findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet $name]
    }
    return $net
}
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc um {dbu} {
    return [format %.0f [expr {$dbu / 1000.0}]]
}

# Note every cell's master and place and every net's pins, to count later
# what the patch changed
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
global_route -start_incremental

# Net at a pin of a cell of the layout
proc pin_net {inst_name pin} {
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "patch: $inst_name/$pin is open"
    }
    return [plain [$net getName]]
}

# Connect a pin to a net, taking it off its tie cell or old net first. A
# net that the layout lacks is made, named after the RTL's signal.
set used {}
proc wire {inst_name pin net_name why} {
    set inst [find_inst $inst_name]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: $inst_name has no pin $pin"
    }
    set old [$iterm getNet]
    set was ""
    if {$old ne "NULL"} {
        set was " (was [plain [$old getName]])"
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    set net [find_net $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [db_name $net_name]]
    }
    $iterm connect $net
    $inst setDoNotTouch $keep
    dict lappend ::used $inst_name $pin
    puts "patch: $inst_name/$pin to $net_name$was: $why"
}

# Move the data pin of a register of the layout to a new net
proc rewire {inst_name pin net_name why} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    set old [plain [[$iterm getNet] getName]]
    $iterm disconnect
    set net [find_net $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [db_name $net_name]]
    }
    $iterm connect $net
    puts "patch: $inst_name/$pin to $net_name (was $old): $why"
}

set registers u_core/u_spi_regs/u_registers
set packer u_core/u_out_packer

# MUTE register, CONTROL bit 1, in the cluster beside the register port. Its
# write enable mux stands in the next cluster north, since the read terms
# take both muxes of this one.
set mute_flop spare_25_sdfrbp_1_0
set mute $registers/mute_q
wire spare_32_mux2_1_0 S  [pin_net $registers/_1252_ Y] "CONTROL write strobe, as the DATAPATH_RESET bit takes it"
wire spare_32_mux2_1_0 A1 [pin_net u_core/u_spi_regs/u_frame/write_data\[1\]\$_DFFE_PN0P_ Q] "written bit 1"
wire spare_32_mux2_1_0 A0 $mute "hold the bit between writes"
wire spare_32_mux2_1_0 X  $registers/mute_next "next MUTE"
wire $mute_flop D $registers/mute_next "next MUTE"
wire $mute_flop Q $mute "MUTE"

# Read terms. The old next state of read_data arrives last, close to the
# end of its cycle, so it passes one mux alone: X = S ? S : A0 is the OR of
# the term on S and the old next state on A0.
set no_read [pin_net rebuffer2864 Y]
set no_read_2 [pin_net rebuffer12676 Y]
set upper_other [pin_net rebuffer12830 Y]

# CONTROL bit 1: read pending, CONTROL selected and MUTE
set read_1 $registers/read_data\[1\]\$_DFFE_PN0P_
set read_1_old [pin_net $read_1 D]
wire spare_25_nor2_1_0 A [pin_net $registers/_0649_ Y] "read address bits 2 to 0 other than 1"
wire spare_25_nor2_1_0 B $upper_other "read address bits 6 to 3 other than 0, the copy with one load"
wire spare_25_nor2_1_0 Y $registers/control_read "read address is CONTROL"
wire spare_25_nand2_1_0 A $registers/control_read "read address is CONTROL"
wire spare_25_nand2_1_0 B $mute "MUTE"
wire spare_25_nand2_1_0 Y $registers/mute_read_n "no MUTE to read"
wire spare_25_nor2_1_2 A $registers/mute_read_n "no MUTE to read"
wire spare_25_nor2_1_2 B $no_read "no read pending, the inverted copy beside read_data"
wire spare_25_nor2_1_2 Y $registers/mute_read "MUTE read"
wire spare_25_mux2_1_0 S $registers/mute_read "MUTE read"
wire spare_25_mux2_1_0 A1 $registers/mute_read "MUTE read, the OR's 1"
wire spare_25_mux2_1_0 A0 $read_1_old "old next state of read_data[1]"
wire spare_25_mux2_1_0 X $registers/read_data_1_next "next read_data[1]"
rewire $read_1 D $registers/read_data_1_next "old next state or the MUTE read"

# LINK_STATE bit 2: read pending, LINK_STATE selected and the packer's stop
# register. The AOI with both AND inputs on one net is a NOR.
set read_2 $registers/read_data\[2\]\$_DFFE_PN0P_
set read_2_old [pin_net $read_2 D]
wire spare_25_nor2_1_1 A [pin_net $registers/_0651_ Y] "read address bits 2 to 0 other than 7"
wire spare_25_nor2_1_1 B $upper_other "read address bits 6 to 3 other than 0, the same copy"
wire spare_25_nor2_1_1 Y $registers/link_state_read "read address is LINK_STATE"
wire spare_25_nand2_1_1 A $registers/link_state_read "read address is LINK_STATE"
wire spare_25_nand2_1_1 B [pin_net $packer/playback_stopped\$_DFF_PN0_ Q] "the packer's stop register"
wire spare_25_nand2_1_1 Y $registers/stopped_read_n "no STOPPED to read"
wire spare_25_a21oi_1_0 A1 $no_read_2 "no read pending, a second inverted copy, since the first then has 8 loads"
wire spare_25_a21oi_1_0 A2 $no_read_2 "no read pending, the same copy"
wire spare_25_a21oi_1_0 B1 $registers/stopped_read_n "no STOPPED to read"
wire spare_25_a21oi_1_0 Y $registers/stopped_read "STOPPED read"
wire spare_25_mux2_1_1 S $registers/stopped_read "STOPPED read"
wire spare_25_mux2_1_1 A1 $registers/stopped_read "STOPPED read, the OR's 1"
wire spare_25_mux2_1_1 A0 $read_2_old "old next state of read_data[2]"
wire spare_25_mux2_1_1 X $registers/read_data_2_next "next read_data[2]"
rewire $read_2 D $registers/read_data_2_next "old next state or the STOPPED read"

# Stop word: stop_word also takes ser_phase & MUTE, in the cluster beside
# the packer. A buffer of the register port's cluster drives the long way.
set stop_word $packer/stop_word\$_DFFE_PN0P_
set stop_word_old [pin_net $stop_word D]
wire spare_25_buf_4_0 A $mute "MUTE"
wire spare_25_buf_4_0 X $packer/mute "MUTE at the packer"
wire spare_15_a21oi_1_0 A1 [pin_net $packer/_304_ A2] "ser_phase, the copy that the stop word's gate takes"
wire spare_15_a21oi_1_0 A2 $packer/mute "MUTE at the packer"
wire spare_15_a21oi_1_0 B1 $stop_word_old "old next state of stop_word"
wire spare_15_a21oi_1_0 Y $packer/stop_word_next_n "next stop_word, inverted"
wire spare_15_inv_1_0 A $packer/stop_word_next_n "next stop_word, inverted"
wire spare_15_inv_1_0 Y $packer/stop_word_next "next stop_word"
rewire $stop_word D $packer/stop_word_next "old next state or MUTE on a word edge"

# Link clock mux select: a buffer takes the slow test_mode branch off the pin
set link_mux u_core/u_clock_reset/u_link_clock_mux/u_cell
set select_old [pin_net $link_mux S]
wire spare_31_buf_4_0 A $select_old "test_mode branch of the select"
wire spare_31_buf_4_0 X u_core/u_clock_reset/link_select "sharp select"
rewire $link_mux S u_core/u_clock_reset/link_select "driven by the spare buffer"

# Clock, reset and scan enable of the MUTE register. Each comes from the
# nearest net of its tree that already drives a register of the register
# file's kind (clock leaf behind no clock gate, the same reset and scan
# enable roots as CONTROL) and has a free load.
proc tree_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list $net ""]
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^sg13g2_(s?lgcp)} $master]} {
            return [list $net gated]
        }
        if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
            return [list $net ""]
        }
        set input [[$driver getInst] findITerm A]
        set net [$input getNet]
    }
}
proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
proc nearest_branch {pin model place limit} {
    set want [tree_root [[[find_inst $model] findITerm $pin] getNet]]
    if {[lindex $want 1] eq "gated"} {
        error "patch: $model/$pin is behind a clock gate"
    }
    set best ""
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set drives 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq $pin && [[[$iterm getInst] getMaster] isSequential]} {
                set drives 1
                break
            }
        }
        if {!$drives || [loads $net] >= $limit || [tree_root $net] ne $want} {
            continue
        }
        set far [distance [centre_of [[$net getFirstOutput] getInst]] $place]
        if {$best eq "" || $far < $best_far} {
            set best $net
            set best_far $far
        }
    }
    if {$best eq ""} {
        error "patch: no branch of $model/$pin has a free load"
    }
    return [list [plain [$best getName]] $best_far [loads $best]]
}
set control $registers/control\$_DFFE_PN0P_
set place [centre_of [find_inst $mute_flop]]
foreach {pin limit why} {CLK 8 "core_clk leaf" RESET_B 8 "rst_n branch of the register file" SCE 8 "scan enable branch"} {
    lassign [nearest_branch $pin $control $place $limit] net far count
    wire $mute_flop $pin $net "$why with $count loads, driver [um $far] um away"
}

# Stitch the MUTE register into the nearest chain link of core_clk whose
# upstream flop is no synchronizer stage, between two flops of its own leaf
# where one is near
set chain_lines [split [string trimright [read [set fh [open $::env(ECO_CHAINS_IN)]]] "\n"] "\n"]
close $fh
set leaf [pin_net $mute_flop CLK]
set best ""
for {set k 0} {$k < [llength $chain_lines] - 1} {incr k} {
    set this [lindex $chain_lines $k]
    set next [lindex $chain_lines [expr {$k + 1}]]
    if {[llength $this] != 4 || [lindex $this 2] ne "flop" || [llength $next] != 4 || [lindex $next 2] ne "flop"} {
        continue
    }
    if {[regexp {sync/|/stage\d} [lindex $this 1]] || [regexp {sync/|/stage\d} [lindex $next 1]]} {
        continue
    }
    set upstream [find_inst [lindex $this 1]]
    set downstream [find_inst [lindex $next 1]]
    set clocks [list [pin_net [lindex $this 1] CLK] [pin_net [lindex $next 1] CLK]]
    if {[tree_root [find_net [lindex $clocks 0]]] ne [tree_root [find_net $leaf]] ||
        [tree_root [find_net [lindex $clocks 1]]] ne [tree_root [find_net $leaf]]} {
        continue
    }
    set far [distance [centre_of $upstream] $place]
    if {[lindex $clocks 0] ne $leaf || [lindex $clocks 1] ne $leaf} {
        incr far 1000000000
    }
    if {$best eq "" || $far < $best_far} {
        set best $k
        set best_far $far
    }
}
if {$best eq ""} {
    error "patch: no chain link of core_clk for the MUTE register"
}
set same_leaf [expr {$best_far < 1000000000 ? "on the same leaf" : "on another leaf"}]
set best_far [expr {$best_far % 1000000000}]
set upstream [lindex [lindex $chain_lines $best] 1]
set downstream [lindex [lindex $chain_lines [expr {$best + 1}]] 1]
wire $mute_flop SCD [pin_net $upstream Q] "scan data from $upstream, [um $best_far] um away $same_leaf"
rewire $downstream SCD $mute "scan data from the MUTE register"
set position [lindex [lindex $chain_lines $best] 0]
set chain_lines [linsert $chain_lines [expr {$best + 1}] [list [expr {$position + 1}] $mute_flop flop $leaf]]

# Write the chain file of release 2.2, numbered again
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

# Write the table of used spares
set fh [open $out/spares_used.txt w]
puts $fh "# spare cells that the patch uses and their connected pins, written by the patch stage"
dict for {inst pins} $used {
    set connections {}
    foreach iterm [[find_inst $inst] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections "[[$iterm getMTerm] getName]=[plain [$net getName]]"
        }
    }
    puts $fh "$inst [[[find_inst $inst] getMaster] getName] [join [lsort $connections] { }]"
}
close $fh
puts "patch: [dict size $used] spare cells used"

# Nets whose pins changed
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pin_list $net])} {
        dict set touched $name $net
    }
}
puts "patch: [dict size $touched] nets with changed pins to route"

# Hold every changed net to the kit's fanout limit of 8
dict for {name net} $touched {
    if {[loads $net] > 8} {
        error "patch: [plain $name] has [loads $net] loads, over the fanout limit of 8"
    }
}

# Wires on Metal1 and Metal2 over a used spare's pins shut them in, so those
# nets give way and are routed again too
set margin [ord::microns_to_dbu 0.5]
set pin_boxes {}
dict for {inst_name pins} $used {
    foreach iterm [[find_inst $inst_name] getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
            continue
        }
        set box [$iterm getBBox]
        lappend pin_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
proc over_pins {box} {
    foreach area $::pin_boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            return 1
        }
    }
    return 0
}
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set given_way {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL" ||
        ![over_pins [[$net getWire] getBBox]]} {
        continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set layer [[[$shape getTechVia] getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer in {Metal1 Metal2} && [over_pins [$shape getBox]]} {
            dict set touched [$net getName] $net
            lappend given_way [plain [$net getName]]
            break
        }
    }
}
puts "patch: [llength $given_way] nets over the used spares' pins give way: [join $given_way {, }]"
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "patch: [dict size $touched] nets to route"
global_route -end_incremental
repair_antennas -jumper_only

# Hold every other wire in place: each other net takes its shapes as special
# wires for the route and gives them up after it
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
puts "patch: [llength $held] routed nets held in place"
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}

# Count what changed against the start: no cell may be added, removed,
# moved or resized
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed "added [plain $name]"
    } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed "changed [plain $name]"
    }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        lappend changed "removed [plain $name]"
    }
}
set fh [open $out/eco_changes.txt w]
puts $fh "# cells changed and nets routed again by the patch stage"
foreach line $changed { puts $fh $line }
foreach name [lsort [dict keys $touched]] { puts $fh "rerouted [plain $name]" }
close $fh
puts "patch: [llength $changed] cells added, moved, resized or removed, [dict size $touched] nets routed again"
if {[llength $changed]} {
    error "patch: cells changed: [lrange $changed 0 4]"
}

# Router markers, antennas and timing on extracted wires
connect_supplies
check_placement -verbose
set report $out/reports/eco_drc.rpt
detailed_route -check_only -output_drc $report
set markers [regexp -all {violation type:} [read [set fh [open $report]]]]
close $fh
puts "patch: $markers router markers (report in $report)"
puts "patch: [check_antennas] antenna violations"
write_db $out/eco.odb
write_def $out/eco.def
write_verilog $out/eco.v

# Time the changed paths on extracted wires. Port paths are left to
# sign-off, since this extraction counts the bond pads into the port nets.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
foreach mode {shift flow} {
    set_mode $mode
    set_false_path -from [all_inputs]
    set_false_path -to [all_outputs]
}
report_corners patch
foreach net [list $mute $packer/mute $registers/mute_read $registers/stopped_read u_core/u_clock_reset/link_select \
             [pin_net $packer/playback_stopped\$_DFF_PN0_ Q]] {
    catch {report_net -digits 3 [get_nets [db_name $net]]}
}
catch {report_checks -through [get_pins [db_name $mute_flop]/Q] -digits 3}
catch {report_checks -to [get_pins [db_name $stop_word]/D] -digits 3}
catch {report_checks -to [get_pins [db_name $read_1]/D] -digits 3}
catch {report_checks -to [get_pins [db_name $read_2]/D] -digits 3}
