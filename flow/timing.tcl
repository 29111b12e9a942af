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

# Held pins of clock-path cells. A clock-path cell is one that passes a
# clock to an output, or that a clock enters other than at a register's clock
# pin, as a clock gate whose output a mode stops. Its held pins are its inputs
# that carry no clock and that a sign-off mode's case analysis holds at a
# constant: the clock muxes' selects and the clock gates' scan enables. The
# sign-off timer carries such a net's own slew through the pin's arcs into
# the clock, where the layout tool's model, which the views are written
# from, sees none; a long net there put 11 ps into the link clock's latency.

# Case analysis of a mode's constraints as a list of port and value, read by
# sourcing the file in an interpreter of its own where every other command
# does nothing
proc mode_cases {sdc} {
    set reader [interp create]
    $reader eval {
        set ::cases {}
        set ::clock_tree_built 1
        proc get_ports {args} { return [lindex $args end] }
        proc set_case_analysis {value ports} { foreach port $ports { lappend ::cases $port $value } }
        proc unknown {args} { return {} }
    }
    $reader eval [list source $sdc]
    set cases [$reader eval {set ::cases}]
    interp delete $reader
    return $cases
}

proc clock_path_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$master isFiller]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || !([$iterm isOutputSignal] || [$iterm isInputSignal])} {
                continue
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[llength [get_property $pin clocks]] == 0} {
                continue
            }
            if {[$iterm isOutputSignal] || ![get_property $pin is_register_clock]} {
                lappend cells $inst
                break
            }
        }
    }
    return $cells
}

# Every held pin of a clock-path cell under the case analysis of any of the
# given mode constraints, as dbITerms. A pin that is constant with no case
# analysis is held by a tie cell beside it and is left out.
proc held_clock_pins {mode_sdcs} {
    set cells [clock_path_cells]
    set candidates {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[llength [get_property $pin clocks]] == 0 && [sta::pin_sim_logic_value $pin] ni {0 1}} {
                lappend candidates [list $iterm $pin]
            }
        }
    }
    set held [dict create]
    foreach sdc $mode_sdcs {
        set cases [mode_cases $sdc]
        if {[llength $cases] == 0} {
            continue
        }
        foreach {port value} $cases {
            set_case_analysis $value [get_ports $port]
        }
        foreach candidate $candidates {
            lassign $candidate iterm pin
            if {[sta::pin_sim_logic_value $pin] in {0 1}} {
                dict lappend held $iterm [file rootname [file tail $sdc]]
            }
        }
        foreach {port value} $cases {
            unset_case_analysis [get_ports $port]
        }
    }
    puts "held: [llength $cells] clock-path cells, [dict size $held] held pins under [llength $mode_sdcs] modes"
    return $held
}

# Give each held pin a buffer of its own, placed on its cell, which the next
# legalization puts beside it. The buffer and its net are dont_touch, so that
# no later repair moves the drive away again.
proc drive_held_pins {mode_sdcs buffer} {
    set held [held_clock_pins $mode_sdcs]
    if {[dict size $held] == 0} {
        puts "Error: no held pin of a clock-path cell found under $mode_sdcs"
        exit 1
    }
    set block [ord::get_db_block]
    set count 0
    dict for {iterm modes} $held {
        set inst [$iterm getInst]
        set name [$inst getName]/[[$iterm getMTerm] getName]
        lassign [$inst getLocation] x y
        set before [[$iterm getNet] getName]
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set driver [insert_buffer -buffer_cell $buffer -load_pins [get_pins $name] -location $location \
            -buffer_name held_drive -net_name held_drive]
        set drive [$block findInst [get_full_name $driver]]
        if {$drive eq "NULL" || [[$iterm getNet] getName] eq $before} {
            puts "Error: no buffer inserted at $name"
            exit 1
        }
        $drive setDoNotTouch 1
        [$iterm getNet] setDoNotTouch 1
        puts "held: [$drive getName] ($buffer) drives $name, held in [join $modes {, }], from $before"
        incr count
    }
    puts "held: $count held pins of clock-path cells each driven by a $buffer of its own"
}
