# Checks that stop the flow

# Read the constraints and stop on any object that a query did not find
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set log [utl::teeStringEnd]
    set missing [regexp -all -line {^\[WARNING STA-\d+\].*(?:not found|is empty|matched nothing)} $log]
    if {$missing > 0} {
        puts "Error: $missing warnings in $sdc of objects that a query did not find"
        exit 1
    }
    set_timing_derate -early [expr {1.0 - $::env(TIMING_DERATE)}]
    set_timing_derate -late [expr {1.0 + $::env(TIMING_DERATE)}]
    set_clock_uncertainty -setup $::env(SETUP_UNCERTAINTY) [all_clocks]
}

# Stop on any timing endpoint that no constraint reaches, and on any
# unclocked register but a spare whose clock pin only a tie cell drives
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock
    set log [utl::teeStringEnd]
    set block [ord::get_db_block]
    set section {}
    set listed 0
    set counted 0
    set faults 0
    set tied 0
    foreach line [split $log "\n"] {
        if {[regexp {There (?:are|is) (\d+) (unconstrained endpoint|unclocked)} $line -> count kind]} {
            set section $kind
            incr counted $count
            continue
        }
        if {$section eq "" || ![regexp {^\s+(\S+)$} $line -> pin]} {
            set section {}
            continue
        }
        incr listed
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set iterm NULL
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        }
        if {$section eq "unclocked" && $iterm ne "NULL" && [tie_only $iterm]} {
            incr tied
        } else {
            puts "Error: $section pin $pin"
            incr faults
        }
    }
    if {$faults > 0 || $listed != $counted} {
        puts "Error: unconstrained endpoints or unclocked registers remain ($counted counted, $listed listed)"
        exit 1
    }
    puts "checked: every endpoint is constrained; $tied unclocked register pins are tied off"
}

# Tell whether a pin's net has a tie cell as its one driver
proc tie_only {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set drivers {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            lappend drivers [[$pin getInst] getMaster]
        }
    }
    return [expr {[llength $drivers] == 1 && [string match sg13g2_tie* [[lindex $drivers 0] getName]]}]
}

# Tell whether a net is driven by a tie cell, through buffers and inverters
proc tied_net {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 1
        }
        if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Stop on an SRAM pin without a timed setup path. Every data output and
# every address, enable and data input that logic drives must meet a setup
# check under the constraints, or placement and repair never work on it.
# Clock pins, tied pins, open outputs and inputs that the macro's view gives
# no timing check (the static BIST enable) are passed over.
proc check_sram_paths {} {
    set checked 0
    set static 0
    set untimed {}
    set worst {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set arc_ends {}
        foreach edge [get_timing_edges -of_objects [get_cells [$inst getName]]] {
            dict set arc_ends [get_full_name [get_property $edge to_pin]] 1
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set net [$iterm getNet]
            if {[$mterm getSigType] in {POWER GROUND} || [string match *CLK [$mterm getName]] || $net eq "NULL"} {
                continue
            }
            if {[$iterm isInputSignal]} {
                if {[tied_net $net]} {
                    continue
                }
            } elseif {[llength [$net getITerms]] < 2} {
                continue
            }
            set pin [$inst getName]/[$mterm getName]
            if {![dict exists $arc_ends [get_full_name [get_pins $pin]]]} {
                incr static
                continue
            }
            set slack [get_property [get_pins $pin] slack_max]
            incr checked
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                lappend untimed $pin
            } elseif {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    foreach pin [lrange $untimed 0 9] {
        puts "Error: SRAM pin [string map {\\ {}} $pin] has no timed setup path"
    }
    if {[llength $untimed] > 0 || $checked == 0} {
        puts "Error: [llength $untimed] of $checked SRAM pins have no timed setup path"
        exit 1
    }
    puts [format "checked: %d SRAM pins have timed setup paths, worst slack %.3f ns; %d without a check in their view" \
        $checked $worst $static]
}

# Stop on a macro that is rotated, off the row grid, outside the core,
# inside the keep-out or over another macro
proc check_macros {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set site_width [$site getWidth]
    set site_height [$site getHeight]
    set keepout [keepout_box]
    set macros {}
    set errors 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        lappend macros $inst
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getOrient] ni {R0 MX}} {
            puts "Error: macro $name is turned to [$inst getOrient]"
            incr errors
        }
        if {![$inst isFixed]} {
            puts "Error: macro $name is not fixed"
            incr errors
        }
        if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $site_height != 0} {
            puts "Error: macro $name is off the row grid"
            incr errors
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "Error: macro $name lies outside the core"
            incr errors
        }
        if {[$box xMax] > [lindex $keepout 0] && [$box yMax] > [lindex $keepout 1]} {
            puts "Error: macro $name reaches into the keep-out"
            incr errors
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                puts "Error: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
                incr errors
            }
        }
    }
    if {$errors > 0} {
        exit 1
    }
    puts "checked: [llength $macros] macros are legal"
}

# Stop on a supply pin without a net, then on a grid with floating parts
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "Error: supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
                incr open
            }
        }
    }
    if {$open > 0} {
        exit 1
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -dont_require_terminals -error_file $::env(BUILD)/reports/grid_$net.rpt} message]} {
            puts "Error: $message"
            exit 1
        }
    }
    puts "checked: every supply pin is on its net and the grid is whole"
}

# Give the registers that launch the credit outputs the clock arrival that
# the link tree is estimated to bring them, where CREDIT_CLOCK_ESTIMATE is
# set, so that placement and repair keep them by their pads while the
# clocks are ideal: the outputs' budget counts the whole tree
proc estimate_credit_clocks {} {
    if {$::env(CREDIT_CLOCK_ESTIMATE) eq ""} {
        return
    }
    set launch [get_fanin -to [get_ports credit_*] -startpoints_only -only_cells]
    set launch_clocks [get_pins -of_objects $launch -filter "name == CLK"]
    set_clock_latency $::env(CREDIT_CLOCK_ESTIMATE) $launch_clocks
    puts [format "checked: credit outputs timed with %.3f ns of estimated link tree at %d registers" \
        $::env(CREDIT_CLOCK_ESTIMATE) [llength $launch_clocks]]
}
