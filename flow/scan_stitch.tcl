# Scan chain stitch

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/checks.tcl
open_stage $::env(BUILD)/6_global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)

proc plain {name} {
    return [string map {\\ {}} $name]
}

# Follow a clock pin back through buffers, inverters and clock gates to the
# net that roots its domain; an odd count of inverters marks a falling edge
proc clock_root {net} {
    set inverted 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getInst] getMaster]
        set name [$master getName]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} $name -> kind]} {
            set input [[$driver getInst] findITerm A]
            if {$kind eq "inv"} {
                set inverted [expr {!$inverted}]
            }
        } elseif {[string match sg13g2_*lgcp_* $name]} {
            set input [[$driver getInst] findITerm CLK]
        } else {
            break
        }
        if {[$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return [list $net [expr {$inverted ? "falling" : "rising"}]]
}

# Collect the scan flops with their place, domain and edge
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set clock [[$inst findITerm CLK] getNet]
    lassign [clock_root $clock] root edge
    lappend flops [dict create inst $inst x $x y $y clock $clock root $root edge $edge \
        domain [plain [$root getName]] stage1 [string match *stage1* [plain [$inst getName]]]]
}
puts "scan: [llength $flops] scan flops"

# Part the flops into equal groups by place, halving along the longer side
proc bisect {flops parts} {
    if {$parts == 1} {
        return [list $flops]
    }
    set xs [lmap flop $flops {dict get $flop x}]
    set ys [lmap flop $flops {dict get $flop y}]
    set key [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? "x" : "y"}]
    set sorted [lsort -integer -command [list apply {{key a b} {
        expr {[dict get $a $key] - [dict get $b $key]}
    }} $key] $flops]
    set half [expr {$parts / 2}]
    set cut [expr {[llength $sorted] * $half / $parts}]
    return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $half] \
                   [bisect [lrange $sorted $cut end] [expr {$parts - $half}]]]
}
set groups [bisect $flops $chains]

# Find the scan inputs (link_data pads) and the scan output multiplexers,
# behind any buffers that placement put before the output pads
proc pad_pin {block port pin} {
    set net [$block findNet $port]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isPad] && [[$iterm getMTerm] getName] eq "pad"} {
            return [[$iterm getInst] findITerm $pin]
        }
    }
    return NULL
}
for {set i 0} {$i < $chains} {incr i} {
    set scan_in($i) [[pad_pin $block "link_data\[$i\]" p2c] getNet]
    set driver [[[pad_pin $block "ser_data\[$i\]" c2p] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    set scan_out($i) ""
    if {$driver ne "NULL" && [string match *u_scan_mux/* [plain [[$driver getInst] getName]]]} {
        set scan_out($i) [[$driver getInst] findITerm A1]
    }
    if {$scan_out($i) eq ""} {
        puts "Error: no scan multiplexer drives ser_data\[$i\]"
        exit 1
    }
}

# Give each group the chain whose input pad and output multiplexer lie
# nearest, cheapest pairs first
proc centre {items} {
    set sx 0
    set sy 0
    foreach item $items {
        incr sx [dict get $item x]
        incr sy [dict get $item y]
    }
    return [list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set costs {}
for {set g 0} {$g < $chains} {incr g} {
    set middle [centre [lindex $groups $g]]
    for {set i 0} {$i < $chains} {incr i} {
        set input [[[$scan_in($i) getFirstOutput] getInst] getLocation]
        set output [[$scan_out($i) getInst] getLocation]
        lappend costs [list [expr {[distance $input $middle] + [distance $middle $output]}] $g $i]
    }
}
foreach entry [lsort -integer -index 0 $costs] {
    lassign $entry cost g i
    if {[info exists chain_of_group($g)] || [info exists group_of_chain($i)]} {
        continue
    }
    set chain_of_group($g) $i
    set group_of_chain($i) $g
}

# Order a chain by domain, falling edges first, then along rows of 40 um
# that turn at each end, so that neighbours in the chain stand close
proc chain_order {items} {
    set band [ord::microns_to_dbu 40]
    set keyed {}
    foreach item $items {
        set row [expr {[dict get $item y] / $band}]
        set along [expr {$row % 2 ? -[dict get $item x] : [dict get $item x]}]
        set edge [expr {[dict get $item edge] eq "falling" ? 0 : 1}]
        lappend keyed [list $edge [dict get $item domain] $row $along $item]
    }
    set sorted [lsort -integer -index 3 $keyed]
    set sorted [lsort -integer -index 2 $sorted]
    set sorted [lsort -index 1 $sorted]
    set sorted [lsort -integer -index 0 $sorted]
    set order [lmap entry $sorted {lindex $entry 4}]

    # Neither a chain nor a run of one domain and edge within it may end on a
    # synchronizer's first stage, since the scan output or a lockup latch
    # would then load that stage: move the run's last plain flop behind it
    set k 0
    while {$k < [llength $order]} {
        set item [lindex $order $k]
        set next [lindex $order [expr {$k + 1}]]
        set run_ends [expr {$next eq "" || [dict get $next domain] ne [dict get $item domain] ||
                            [dict get $next edge] ne [dict get $item edge]}]
        if {[dict get $item stage1] && $run_ends} {
            for {set j [expr {$k - 1}]} {$j >= 0} {incr j -1} {
                set other [lindex $order $j]
                if {[dict get $other domain] ne [dict get $item domain] ||
                    [dict get $other edge] ne [dict get $item edge]} {
                    set j -1
                    break
                }
                if {![dict get $other stage1]} {
                    break
                }
            }
            if {$j >= 0} {
                set other [lindex $order $j]
                set order [linsert [lreplace $order $j $j] $k $other]
            }
        }
        incr k
    }
    return $order
}

# Add a lockup latch behind a flop: transparent while the launching clock is
# low, so it holds the flop's old value over the next flop's edge. Behind a
# falling-edge flop it opens on the root clock, after that flop has launched.
set tie_high [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster $::env(LOCKUP_LATCH)]
set latches 0
proc add_lockup {flop} {
    global block tie_high latch_master latches
    set inst [dict get $flop inst]
    set name [$inst getName]_lockup
    set latch [odb::dbInst_create $block $latch_master $name]
    set tie [odb::dbInst_create $block $tie_high ${name}_tie]
    foreach cell [list $latch $tie] {
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
    }
    set high [odb::dbNet_create $block ${name}_high]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect [[$inst findITerm Q] getNet]
    if {[dict get $flop edge] eq "falling"} {
        [$latch findITerm GATE_N] connect [dict get $flop root]
    } else {
        [$latch findITerm GATE_N] connect [dict get $flop clock]
    }
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $output
    incr latches
    return $output
}

# Stitch each chain from its input pad to its output multiplexer
set fh [open $::env(BUILD)/scan_chains.txt w]
puts $fh "# chain, scan-in port and scan-out port, then each cell in shift order:"
puts $fh "# position, instance, kind (flop or lockup) and the clock net at its pin"
set lengths {}
for {set i 0} {$i < $chains} {incr i} {
    set order [chain_order [lindex $groups $group_of_chain($i)]]
    puts $fh "chain $i link_data\[$i\] ser_data\[$i\]"
    set previous $scan_in($i)
    set position 0
    set last {}
    foreach flop $order {
        set inst [dict get $flop inst]
        if {$last ne "" && ([dict get $last domain] ne [dict get $flop domain] ||
                            [dict get $last edge] ne [dict get $flop edge])} {
            set previous [add_lockup $last]
            set latch [$block findInst [[dict get $last inst] getName]_lockup]
            puts $fh "[incr position] [plain [$latch getName]] lockup [plain [[[$latch findITerm GATE_N] getNet] getName]]"
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
        puts $fh "[incr position] [plain [$inst getName]] flop [plain [[dict get $flop clock] getName]]"
        set last $flop
    }
    set tie [$scan_out($i) getNet]
    $scan_out($i) disconnect
    $scan_out($i) connect $previous
    puts $fh "end"
    lappend lengths [llength $order]
}
close $fh

# Remove tie cells left without loads by the scan outputs
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
}

puts "scan: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $latches lockup latches"

connect_supplies

# Legalize the new latches, and the buffers that the timing-driven placer's
# repairs dropped along nets that cross the keep-out
detailed_placement

# Add the spare cells once the chains are built and the registers are legal,
# so that no chain takes a spare flop and the clusters reach the registers'
# final places, then legalize the clusters
source $::env(FLOW_DIR)/spares.tcl
connect_supplies
detailed_placement
check_placement

# Hold the stitched design to its constraints again
read_constraints $::env(PLACE_SDC)
check_constrained

save_stage 7_scan_stitch
