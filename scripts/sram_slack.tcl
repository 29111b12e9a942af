# SRAM path slack

source [file join [file dirname [file normalize [info script]]] routed_timing.tcl]
open_routed_design $::env(CHECK_CORNER)

set mode $::env(CHECK_MODE)
set target $::env(CHECK_TARGET)
set block [ord::get_db_block]

# Collect the macro pins of each group
set groups {
    {buffer_read   2P {B_DOUT*}}
    {table_read    1P {A_DOUT*}}
    {buffer_write  2P {A_ADDR* A_DIN* A_MEN A_WEN}}
    {buffer_port_b 2P {B_ADDR* B_MEN B_REN}}
    {table_access  1P {A_ADDR* A_DIN* A_MEN A_WEN A_REN}}
}
foreach group $groups {
    lassign $group name kind patterns
    set pins($name) {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match "*_${kind}_*" [[$inst getMaster] getName]]} {
            continue
        }
        foreach pattern $patterns {
            foreach pin [get_pins -quiet [$inst getName]/$pattern] {
                lappend pins($name) $pin
            }
        }
    }
}

# Find the worst setup path of each group, through the read data pins or to
# the address, data and enable pins
set failed 0
foreach group $groups {
    set name [lindex $group 0]
    if {[llength $pins($name)] == 0} {
        puts "sram slack: $mode $name: no macro pins found"
        incr failed
        continue
    }
    if {[string match *_read $name]} {
        set paths [find_timing_paths -path_delay max -through $pins($name) -group_path_count 1]
    } else {
        set paths [find_timing_paths -path_delay max -to $pins($name) -group_path_count 1]
    }
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        puts "sram slack: $mode $name: no timed path over [llength $pins($name)] pins"
        incr failed
        continue
    }
    set slack [get_property $worst slack]
    set verdict [expr {$slack >= $target ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    puts [format "sram slack: %s %s: %s, worst %.3f ns over %d pins, %s to %s (%s)" $mode $name $verdict $slack \
        [llength $pins($name)] [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]] [get_name [get_property $worst endpoint_clock]]]
    report_checks -path_delay max -through [get_property $worst endpoint] -from [get_property $worst startpoint] \
        -fields {slew cap} -digits 3 > $::env(CHECK_OUT)/sram_${mode}_$name.rpt
}

puts "sram slack: $mode done, $failed of [llength $groups] groups below $target ns or without paths"
