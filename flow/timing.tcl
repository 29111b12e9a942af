# Timing behind the clock tree

# Read the constraints of the built trees: the flow's, with both corners
# loaded, and shift as a second mode with scenes at both corners, so that
# repairs also mend hold between the trees that core_clk drives in scan.
# The forwarded clock's latency mixes the corners in such a session, which
# makes the serializer outputs look late at the fast corner, and ser_clk
# itself, a 4.4 ns pad at 8 pF, misses the flow's bound and the tester's
# strobe in shift, which no repair can mend. Repairs leave these ports
# alone, and the mode reports judge them one corner at a time.
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    set_mode flow
    read_constraints $::env(PLACE_SDC)
    set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
    set_false_path -to [get_ports {ser_data* ser_valid ser_clk}]
    set_mode shift
    read_constraints $::env(SHIFT_SDC)
    set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
    set_false_path -to [get_ports ser_clk]
    define_scene shift_slow -mode shift -liberty $::env(LIBS)
    define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
    set_mode flow
}

# Hold the test pins as bist does, where every clock runs, while clock
# arrivals are read, so that the arrival of test_mode through the clock muxes
# does not count as clock latency
proc begin_clock_view {} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 1 [get_ports test_se]
}
proc end_clock_view {} {
    unset_case_analysis [get_ports {test_mode test_se}]
}

# Print the worst setup and hold slack and the setup TNS of each mode and corner
proc report_corners {stage} {
    foreach {corner label} {slow "flow slow" fast "flow fast" shift_slow "shift slow" shift_fast "shift fast"} {
        set scene [sta::find_scene $corner]
        puts [format "%s: %s, WNS %.3f ns, TNS %.3f ns, hold %.3f ns" $stage $label \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
}

# Latest arrival of a clock's rising edge at a pin at the slow corner, on
# either edge of the pin, so that a falling-edge register reads alike. Other
# clocks and data that reach the pin do not count.
proc clock_arrival {pin_name clock} {
    utl::teeStringBegin
    report_arrival -scene slow -digits 4 [get_pins $pin_name]
    set text [utl::teeStringEnd]
    set latest {}
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) \^\) r (\S+) f (\S+)} $line -> name rise fall] && $name eq $clock} {
            foreach value [list $rise $fall] {
                set late [lindex [split $value :] 1]
                if {$late ne "---" && ($latest eq "" || $late < $latest)} {
                    set latest $late
                }
            }
        }
    }
    if {$latest eq ""} {
        error "no arrival of $clock at $pin_name"
    }
    return $latest
}

# Mean clock arrival at the clock pins of registers
proc mean_arrival {registers clock} {
    set sum 0.0
    foreach inst $registers {
        set sum [expr {$sum + [clock_arrival [$inst getName]/CLK $clock]}]
    }
    return [expr {$sum / [llength $registers]}]
}

# Print the insertion delay and its spread over the flops of each clock, at
# the slow corner. Lockup latches, clock gates and SRAMs are left out.
proc report_clock_arrivals {stage} {
    begin_clock_view
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [get_pins [$inst getName]/CLK]
        foreach clock [get_property $pin clocks] {
            dict lappend arrivals [get_name $clock] [clock_arrival [$inst getName]/CLK [get_name $clock]]
        }
    }
    end_clock_view
    foreach clock [lsort [dict keys $arrivals]] {
        set values [dict get $arrivals $clock]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts [format "%s: %s, %d flops, insertion %.3f to %.3f ns, spread %.3f ns" $stage $clock \
            [llength $values] $low $high [expr {$high - $low}]]
    }
}

# Follow data from pins through logic to the registers that they reach,
# forward to capture registers or back to launch registers. Buffers,
# inverters and delay cells, which repairs add, count as no level of logic.
proc nearby_registers {iterms direction depth} {
    set found {}
    set seen {}
    set front $iterms
    for {set level 0} {$level <= $depth && [llength $front] > 0} {incr level} {
        set next {}
        while {[llength $front] > 0} {
            set iterm [lindex $front 0]
            set front [lrange $front 1 end]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {$direction eq "forward"} {
                set ends [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
            } else {
                set driver [$net getFirstOutput]
                set ends [expr {$driver eq "NULL" ? {} : [list $driver]}]
            }
            foreach end $ends {
                set inst [$end getInst]
                if {[dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                set master [$inst getMaster]
                if {[$master isBlock] || [$master isPad]} {
                    continue
                }
                if {[$master isSequential]} {
                    lappend found $inst
                    continue
                }
                set repeater [regexp {^sg13g2_(buf|inv|dlygate\w*)_\d+$} [$master getName]]
                foreach other [$inst getITerms] {
                    if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
                        if {$repeater} {
                            lappend front $other
                        } else {
                            lappend next $other
                        }
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

# The registers on a clock that an SRAM's data pins reach within two levels
# of logic: the capture registers of its outputs and the launch registers of
# its inputs
proc sram_registers {inst clock} {
    set data_out {}
    set data_in {}
    foreach iterm [$inst getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend data_out $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend data_in $iterm
        }
    }
    set registers {}
    foreach register [concat [nearby_registers $data_out forward 2] [nearby_registers $data_in backward 2]] {
        if {[$register findITerm CLK] eq "NULL"} {
            continue
        }
        if {$clock in [lmap c [get_property [get_pins [$register getName]/CLK] clocks] {get_name $c}]} {
            lappend registers $register
        }
    }
    return $registers
}

# Print how far each SRAM clock pin runs ahead of the registers around its
# SRAM on the same clock, and the range over all of them
proc report_sram_leads {stage} {
    begin_clock_view
    set leads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![string match *CLK $pin] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin_name [$inst getName]/$pin
            set clocks [get_property [get_pins $pin_name] clocks]
            if {[llength $clocks] == 0} {
                continue
            }
            set clock [get_name [lindex $clocks 0]]
            set registers [sram_registers $inst $clock]
            if {[llength $registers] == 0} {
                continue
            }
            set lead [expr {[mean_arrival $registers $clock] - [clock_arrival $pin_name $clock]}]
            dict lappend leads $clock $lead
            puts [format "%s: %s %s ahead by %.3f ns" $stage [string map {\\ {}} [$inst getName]] $pin $lead]
        }
    }
    end_clock_view
    dict for {clock values} $leads {
        puts [format "%s: SRAM pins of %s ahead by %.3f to %.3f ns" $stage $clock \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}
