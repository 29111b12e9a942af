# Clock tree

set ::both_corners 1
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/timing.tcl
open_stage $::env(BUILD)/8_detail_place.odb
read_constraints $::env(PLACE_SDC)
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the clock of a net by its source: back through buffers and the
# functional input of clock muxes to a pad, whose port is a clock's source;
# empty where the way back meets other logic
proc net_clock {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|mux2)_\d+$} $master] && ![[$inst getMaster] isPad]} {
            return {}
        }
        if {[[$inst getMaster] isPad]} {
            set port [[[$inst findITerm pad] getNet] getName]
            foreach clock [all_clocks] {
                if {[get_full_name [get_property $clock sources]] eq $port} {
                    return [get_name $clock]
                }
            }
            error "no clock has its source at port $port"
        }
        set input [$inst findITerm [expr {[string match sg13g2_mux2* $master] ? "A0" : "A"}]]
        set net [$input getNet]
    }
}

# Stand each clock mux whose clock comes straight from a pad at the core's
# edge nearest that pad, so that its tree starts where the clock enters:
# placed among its registers, the link mux stood 900 um from the link_clk pad
# and needed a buffer before it
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![string match {*_clock_mux/u_cell} [string map {\\ {}} [$inst getName]]]} {
        continue
    }
    set driver [[[$inst findITerm A0] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isPad]} {
        continue
    }
    set pad [[$driver getInst] getBBox]
    set x [expr {min(max(([$pad xMin] + [$pad xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$pad yMin] + [$pad yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    puts [format "cts: %s moved to (%.1f, %.1f) beside its pad" [string map {\\ {}} [$inst getName]] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
detailed_placement

# Take the SRAM clock pins of core_clk off their nets, so that the tree
# builder does not balance them with the registers; they are hung back on the
# tree below. The write clocks of link_clk stay on their tree: it is five
# levels deep and stands far from the northern SRAMs, and an early branch to
# them slowed the whole link tree by up to 0.4 ns. Their write pins get
# their hold from delay cells.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[string match *CLK [[$iterm getMTerm] getName]] && $net ne "NULL" && [net_clock $net] eq "core_clk"} {
            dict lappend macro_clocks [list $inst core_clk $net] $iterm
            $iterm disconnect
        }
    }
}
puts "cts: [llength [concat {*}[dict values $macro_clocks]]] SRAM clock pins held out of the trees"

# Take the core clock inputs of the clock muxes off too: in test mode they
# carry core_clk to the link, SPI and output trees, which must then arrive
# with the core tree, and are hung back on it below
set mux_inputs {}
foreach inst [$block getInsts] {
    if {[string match {*_clock_mux/u_cell} [string map {\\ {}} [$inst getName]]]} {
        set iterm [$inst findITerm A1]
        lappend mux_inputs [list $inst $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "cts: [llength $mux_inputs] clock mux inputs of core_clk held out of the trees"

# Build the trees, leaves of 8 at most for the fanout limit of the kit. The
# clock muxes must not be copied: a copy takes the mux's connections as they
# stand, and their core_clk inputs are off their nets here, so the copies
# were left with open test inputs and their branches without a scan clock.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -max_skew $::env(CTS_MAX_SKEW) \
    -no_gate_clones
estimate_parasitics -placement
report_clock_arrivals cts

# Collect the nets of a tree below its root, with their depth and polarity,
# through buffers and inverters
proc tree_nets {root} {
    set nets {}
    set front [list [list $root 0 0]]
    while {[llength $front] > 0} {
        set next {}
        foreach entry $front {
            lassign $entry net depth inverted
            lappend nets $entry
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] [expr {$depth + 1}] \
                            [expr {$kind eq "inv" ? !$inverted : $inverted}]]
                    }
                }
            }
        }
        set front $next
    }
    return $nets
}

# Stand a hanging buffer beside the driver of the tree net that it hangs on,
# so that the tree net takes a short stub and the buffer drives the long
# wire: at the pins, the wires loaded the upper tree nets and spread the core
# registers from 0.16 to 0.28 ns
proc stand_beside_driver {input move} {
    if {!$move} {
        return
    }
    set box [[[[$input getNet] getFirstOutput] getInst] getBBox]
    [$input getInst] setLocation [$box xMin] [$box yMin]
}

# Hang pins on the tree below root at the target arrival. A tree net with
# room for one more load is chosen by the arrival at its driver and its
# distance, then chosen again with the measured delay, until the target is met
# within 50 ps; the best net measured is kept. Nets further than
# SRAM_CLOCK_REACH count as 0.1 ns worse, so that a far net is taken only
# where no near one serves. The pin that hangs is the input of a new buffer
# that drives the pins, or the one pin itself. A buffer stays off the two
# nets at the top of the tree: its wire there slowed the whole link tree by
# up to 0.4 ns.
proc hang_on_tree {iterms root clock target name buffered {beside 1}} {
    global block dbu hung_buffers
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    set measured [lindex $iterms 0]
    set measured [[$measured getInst] getName]/[[$measured getMTerm] getName]

    # Place the buffer at the pins and join them to it
    if {$buffered} {
        set base $name
        for {set copy 1} {[$block findInst $name] ne "NULL"} {incr copy} {
            set name ${base}_$copy
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] $name]
        lappend hung_buffers $name
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_out]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        foreach iterm $iterms {
            $iterm connect $net
        }
        set input [$buffer findITerm A]
    } else {
        set input [lindex $iterms 0]
    }

    # List the tree nets with room, their arrival and distance
    set candidates {}
    foreach entry [tree_nets $root] {
        lassign $entry tree_net depth inverted
        set driver [$tree_net getFirstOutput]
        if {$inverted || $driver eq "NULL" || [llength [$tree_net getITerms]] > $::env(CTS_CLUSTER_SIZE) ||
            ($buffered && $depth < 2) || [[$driver getInst] getName] in $hung_buffers} {
            continue
        }
        set distance {}
        foreach iterm [$tree_net getITerms] {
            set box [$iterm getBBox]
            lappend distance [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($dbu)}]
        }
        set driver_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
        lappend candidates [list $tree_net [clock_arrival $driver_pin $clock] [tcl::mathfunc::min {*}$distance]]
    }

    # Choose, measure and choose again among the nets not yet tried
    set delay [expr {$buffered ? 0.15 : 0.0}]
    set tried {}
    for {set round 0} {$round < 6} {incr round} {
        set best {}
        foreach candidate $candidates {
            lassign $candidate tree_net tree_arrival distance
            if {[dict exists $tried $tree_net]} {
                continue
            }
            set error [expr {abs($tree_arrival + $delay + $distance * $::env(SRAM_CLOCK_WIRE_DELAY) - $target)}]
            if {$distance > $::env(SRAM_CLOCK_REACH)} {
                set error [expr {$error + 0.1}]
            }
            if {$best eq "" || $error < [lindex $best 0]} {
                set best [list $error {*}$candidate]
            }
        }
        if {$best eq ""} {
            break
        }
        lassign $best error tree_net tree_arrival distance
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $tree_net
        stand_beside_driver $input [expr {$buffered && $beside}]
        estimate_parasitics -placement
        set arrival [clock_arrival $measured $clock]
        dict set tried $tree_net [list [expr {abs($arrival - $target)}] $distance]
        set delay [expr {$arrival - $tree_arrival - $distance * $::env(SRAM_CLOCK_WIRE_DELAY)}]
        if {abs($arrival - $target) < 0.05} {
            break
        }
    }
    set chosen {}
    dict for {tree_net result} $tried {
        if {$chosen eq "" || [lindex $result 0] < [lindex [dict get $tried $chosen] 0]} {
            set chosen $tree_net
        }
    }
    if {$chosen ne [$input getNet]} {
        $input disconnect
        $input connect $chosen
        stand_beside_driver $input [expr {$buffered && $beside}]
        estimate_parasitics -placement
    }
    puts [format "cts: %s hung on %s of %s, %.0f um away, %.3f ns from its target" [string map {\\ {}} $measured] \
        [$chosen getName] $clock [lindex [dict get $tried $chosen] 1] [expr {[clock_arrival $measured $clock] - $target}]]
}

# Hang each SRAM's core_clk pins behind a buffer of their own,
# SRAM_CLOCK_LEAD ahead of the core registers around the SRAM, or the lead
# that MACRO_CLOCK_LEADS gives its master
set hung_buffers {}
begin_clock_view
dict for {key iterms} $macro_clocks {
    lassign $key inst clock root
    set registers [sram_registers $inst $clock]
    if {[llength $registers] == 0} {
        puts "Error: no $clock registers around [$inst getName]"
        exit 1
    }
    set lead $::env(SRAM_CLOCK_LEAD)
    if {[dict exists $::env(MACRO_CLOCK_LEADS) [[$inst getMaster] getName]]} {
        set lead [dict get $::env(MACRO_CLOCK_LEADS) [[$inst getMaster] getName]]
    }
    set target [expr {[mean_arrival $registers $clock] - $lead}]
    set name [regsub -all {[^A-Za-z0-9_]+} "[string map {\\ {}} [$inst getName]]_${clock}_buffer" _]
    hang_on_tree $iterms $root $clock $target $name 1
}

# Hang each clock mux's core_clk input so that, in test mode, its tree
# reaches its registers when the core tree reaches the core registers: as
# much later than the mux's own clock input as the core registers are later
# than the registers of that tree
proc mean_clock_arrival {clock} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [$inst getName]/CLK
        if {$clock in [lmap c [get_property [get_pins $pin] clocks] {get_name $c}]} {
            set sum [expr {$sum + [clock_arrival $pin $clock]}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}
set core_mean [mean_clock_arrival core_clk]
foreach entry $mux_inputs {
    lassign $entry inst iterm root
    set clock [get_name [lindex [get_property [get_pins [$inst getName]/X] clocks] 0]]
    set own_input [clock_arrival [$inst getName]/A0 [expr {$clock eq "ser_div_clk" ? "core_clk" : $clock}]]
    set target [expr {$own_input + $core_mean - [mean_clock_arrival $clock]}]
    set name [regsub -all {[^A-Za-z0-9_]+} "[string map {\\ {}} [$inst getName]]_test_clock_buffer" _]
    hang_on_tree [list $iterm] $root core_clk $target $name 1
}
set core_root [lindex $mux_inputs 0 2]

# Hang each clock inverter of a falling-edge register, which the tree
# balanced as a sink and so made its register late by the inverter, so that
# the register arrives with the core registers
set inverters {}
foreach entry [tree_nets $core_root] {
    foreach iterm [[lindex $entry 0] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_inv_* [[$inst getMaster] getName]] ||
            [$inst getName] in $inverters} {
            continue
        }
        lappend inverters [$inst getName]
        set sinks [lmap load [[[$inst findITerm Y] getNet] getITerms] {
            expr {[[$load getMTerm] getName] eq "CLK" ? $load : [continue]}}]
        if {[llength $sinks] == 0} {
            continue
        }
        set sink [[[lindex $sinks 0] getInst] getName]/CLK
        set input [$inst getName]/A
        set target [expr {$core_mean - ([clock_arrival $sink core_clk] - [clock_arrival $input core_clk])}]
        hang_on_tree [list $iterm] $core_root core_clk $target {} 0
    }
}

# Pull the registers of the credit outputs PORT_CLOCK_LEAD ahead of the link
# registers, behind a buffer of their own. The credit path runs from the
# link_clk pad through the mux and the tree, and out through a pad at the
# board's load, within 6.3 ns; sign-off allows port registers 0.5 ns from
# their mean. Their buffer stands at the registers, since beside its tree
# net it drove the long wire itself and made the credit path 0.3 ns slower.
foreach entry $mux_inputs {
    if {[string match *link_clock_mux* [[lindex $entry 0] getName]]} {
        set link_root [[[lindex $entry 0] findITerm X] getNet]
    }
}
set launch_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {![[[$iterm getInst] getMaster] isPad] || [[$iterm getMTerm] getName] ne "pad"} {
            continue
        }
        foreach register [nearby_registers [list [[$iterm getInst] findITerm c2p]] backward 0] {
            set clock_pin [$register findITerm CLK]
            if {$clock_pin ne "NULL" && [net_clock [$clock_pin getNet]] eq "link_clk"} {
                lappend launch_pins $clock_pin
            }
        }
    }
}

# Sign-off holds every register on a port path within 0.5 ns of the link
# registers' mean arrival. Without PORT_CLOCK_LEAD the port registers stay
# where the tree builder balanced them with the other link registers.
if {$::env(PORT_CLOCK_LEAD) eq ""} {
    puts "cts: [llength $launch_pins] credit registers left on the link tree"
} else {
    set target [expr {[mean_clock_arrival link_clk] - $::env(PORT_CLOCK_LEAD)}]
    hang_on_tree $launch_pins $link_root link_clk $target credit_clock_buffer 1 0
}
end_clock_view
report_sram_leads cts

# Time the built trees
read_tree_constraints

# Keep SRAM_HOLD_MARGIN more hold at the SRAM pins than elsewhere, as extra
# hold uncertainty on their clock pins, since their hold times in the
# Liberty views are the least certain
set macro_pins {}
set macros {}
dict for {key iterms} $macro_clocks {
    foreach iterm $iterms {
        lappend macro_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    lappend macros [[lindex $key 0] getName]
}
set macros [get_cells [lsort -unique $macros]]
set_clock_uncertainty -hold [expr {$::env(HOLD_UNCERTAINTY) + $::env(SRAM_HOLD_MARGIN)}] [get_pins $macro_pins]
report_checks -path_delay min -to $macros -scene fast -format end -group_path_count 3 -digits 3

# Repair setup, then hold at both corners
estimate_parasitics -placement
report_corners cts
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
connect_supplies

# Legalize
detailed_placement
check_placement -verbose
check_supplies

# Stop on a scan enable that reaches its flops without a buffer tree, or
# with no free load; the spare flops' enables are tied off
set enable_nets {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![tie_only [$inst findITerm SCE]]} {
        set net [[$inst findITerm SCE] getNet]
        dict set enable_nets [$net getName] [expr {[llength [$net getITerms]] - 1}]
    }
}
set widest [tcl::mathfunc::max {*}[dict values $enable_nets]]
if {$widest > $::env(REPAIR_MAX_FANOUT)} {
    puts "Error: a scan enable net drives $widest flops"
    exit 1
}
puts "cts: scan enable reaches the flops over [dict size $enable_nets] nets of $widest loads at most"
estimate_parasitics -placement
report_clock_arrivals cts
report_sram_leads cts
report_corners cts
report_checks -path_delay min -to $macros -scene fast -format end -group_path_count 3 -digits 3
report_checks -path_delay min -to $macros -scene fast -digits 3

save_stage 9_cts
