# Hand-off LEF and netlist in the layout tool

foreach lef [concat [list $::env(TECH_LEF)] $::env(CELL_LEFS)] {
    read_lef $lef
}
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
    puts "Error: no macro $::env(DESIGN) in $::env(CHECK_LEF)"
    exit 1
}

# Print the macro, its pins and its obstructions
puts [format "lef: size %.3f %.3f" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            puts [format "lef: pin %s %s %s %.3f %.3f %.3f %.3f" [$mterm getName] [$mterm getSigType] \
                [[$shape getTechLayer] getName] {*}[lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
                    ord::dbu_to_microns $value
                }]]
        }
    }
}
foreach shape [$master getObstructions] {
    puts [format "lef: obstruction %s %.3f %.3f %.3f %.3f" [[$shape getTechLayer] getName] \
        {*}[lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {ord::dbu_to_microns $value}]]
}

# Link the netlist and count what it holds
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    puts "netlist: port [$bterm getName] [$bterm getIoType]"
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
dict for {name count} $masters {
    puts "netlist: master $name $count"
}
puts "netlist: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
