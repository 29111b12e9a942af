# SRAM paths under the implementation constraints

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/checks.tcl
open_stage $::env(PATHS_ODB)
read_constraints $::env(PATHS_SDC)
estimate_parasitics -placement

# Report the worst path through each group of macro pins
set groups {
    {buffer_read   2P {B_DOUT*}}
    {buffer_port_b 2P {B_ADDR* B_MEN B_REN}}
    {buffer_write  2P {A_ADDR* A_DIN* A_MEN A_WEN}}
    {table_read    1P {A_DOUT*}}
}
foreach group $groups {
    lassign $group name kind patterns
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*_${kind}_*" [[$inst getMaster] getName]]} {
            foreach pattern $patterns {
                lappend pins {*}[get_pins -quiet [$inst getName]/$pattern]
            }
        }
    }
    set paths [find_timing_paths -path_delay max -through $pins -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "flow paths: $name: no timed setup path through [llength $pins] pins"
        continue
    }
    set path [lindex $paths 0]
    puts [format "flow paths: %s: worst slack %.3f ns over %d pins, %s to %s" $name [get_property $path slack] \
        [llength $pins] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay max -through $pins -digits 3
}
