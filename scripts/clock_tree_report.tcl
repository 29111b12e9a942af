# Clock tree report

source [file join [file dirname [file normalize [info script]]] routed_timing.tcl]
set corner $::env(CHECK_CORNER)
open_routed_design $corner

set block [ord::get_db_block]
set budgets $::env(CHECK_SKEW_BUDGETS)

# Clock arrival at a pin from the rising edge at the clock's source; a pin
# behind an inverter sees that edge fall, so the earlier of the two is taken
proc arrival {pin} {
    return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc summary {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
}

# Registers that a macro's read data reach through at most two logic cells.
# Buffers and delay cells that repair put on the data nets count as wire.
proc capture_registers {inst} {
    set front {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend front $iterm
        }
    }
    set found {}
    for {set level 0} {$level < 3 && [llength $front] > 0} {incr level} {
        set next {}
        for {set index 0} {$index < [llength $front]} {incr index} {
            set driver [lindex $front $index]
            foreach load [[$driver getNet] getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set cell [$load getInst]
                set master [$cell getMaster]
                if {[$master isBlock] || [$master isPad]} {
                    continue
                }
                if {[string match sg13g2_*df* [$master getName]]} {
                    dict set found [$cell getName] 1
                } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend front $output
                        }
                    }
                } elseif {$level < 2} {
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next $output
                        }
                    }
                }
            }
        }
        set front $next
    }
    return [dict keys $found]
}

# Registers that launch an output port, found back from each output pad
# through buffers and inverters
proc port_registers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set pad [$iterm getInst]
            if {![[$pad getMaster] isPad] || [$pad findITerm c2p] eq "NULL"} {
                continue
            }
            set net [[$pad findITerm c2p] getNet]
            while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
                set inst [$driver getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_*df* $master]} {
                    dict set found [$inst getName] 1
                    break
                }
                if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
                    break
                }
                set net [[$inst findITerm A] getNet]
            }
        }
    }
    return $found
}

# Sort the clock pins of registers and macros by clock. Port registers are
# kept apart, since the flow may pull them ahead for the port's budget.
set launches [port_registers]
set registers {}
set port_pins {}
set macro_pins {}
set earliest {}
set latest {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[string match sg13g2_*df* [$master getName]]} {
        set pin [get_pins $name/CLK]
        foreach clock [get_property $pin clocks] {
            set value [arrival $pin]
            if {[dict exists $launches $name]} {
                dict lappend port_pins [get_name $clock] $value
                continue
            }
            dict lappend registers [get_name $clock] $value
            if {![dict exists $earliest [get_name $clock]] || $value < [lindex [dict get $earliest [get_name $clock]] 0]} {
                dict set earliest [get_name $clock] [list $value $name]
            }
            if {![dict exists $latest [get_name $clock]] || $value > [lindex [dict get $latest [get_name $clock]] 0]} {
                dict set latest [get_name $clock] [list $value $name]
            }
        }
    } elseif {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {![string match *CLK $pin_name] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [get_pins $name/$pin_name]
            foreach clock [get_property $pin clocks] {
                dict lappend macro_pins [get_name $clock] [arrival $pin]
            }
        }
    }
}

# Print insertion and skew of each clock, and judge the skew
set failed 0
foreach clock [lsort [dict keys $budgets]] {
    if {![dict exists $registers $clock]} {
        puts "clock tree: $corner $clock: no register reached"
        incr failed
        continue
    }
    set values [dict get $registers $clock]
    lassign [summary $values] low high mean
    set skew [expr {$high - $low}]
    set budget [dict get $budgets $clock]
    set verdict [expr {$skew <= $budget ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    puts [format "clock tree: %s %s: %s, %d registers, insertion %.3f min %.3f max %.3f mean, skew %.3f ns against %.3f" \
        $corner $clock $verdict [llength $values] $low $high $mean $skew $budget]
    foreach {label ends} [list earliest $earliest latest $latest] {
        lassign [dict get $ends $clock] value register
        puts [format "clock tree: %s %s: %s register %s at %.3f ns" $corner $clock $label [string map {\\ {}} $register] $value]
    }
    if {[dict exists $port_pins $clock]} {
        lassign [summary [dict get $port_pins $clock]] low high mean
        puts [format "clock tree: %s %s: port registers %d, insertion %.3f min %.3f max %.3f mean" \
            $corner $clock [llength [dict get $port_pins $clock]] $low $high $mean]
    }
    if {[dict exists $macro_pins $clock]} {
        lassign [summary [dict get $macro_pins $clock]] low high mean
        puts [format "clock tree: %s %s: %d SRAM clock pins, insertion %.3f min %.3f max %.3f mean" \
            $corner $clock [llength [dict get $macro_pins $clock]] $low $high $mean]
    }
}

# Print how far each macro's read clock runs ahead of its capture registers
set leads {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set read_clock [expr {[string match *_2P_* [[$inst getMaster] getName]] ? "B_CLK" : "A_CLK"}]
    set clock_pin [get_pins $name/$read_clock]
    set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
    set captures {}
    foreach register [capture_registers $inst] {
        if {$clock in [lmap c [get_property [get_pins $register/CLK] clocks] {get_name $c}]} {
            lappend captures $register
        }
    }
    if {[llength $captures] == 0} {
        puts "clock tree: $corner [string map {\\ {}} $name]: no capture registers found"
        incr failed
        continue
    }
    set register_mean [lindex [summary [lmap register $captures {arrival [get_pins $register/CLK]}]] 2]
    set lead [expr {$register_mean - [arrival $clock_pin]}]
    lappend leads $lead
    puts [format "clock tree: %s %s %s ahead of %d %s capture registers by %.3f ns" \
        $corner [string map {\\ {}} $name] $read_clock [llength $captures] $clock $lead]
}
lassign [summary $leads] low high mean
puts [format "clock tree: %s SRAM lead %.3f min %.3f max %.3f mean ns" $corner $low $high $mean]

puts "clock tree: $corner done, $failed failed"
