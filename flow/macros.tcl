# Macro column

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/checks.tcl
open_stage $::env(BUILD)/2_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# Round up to the next row or site boundary of the core
proc snap_up {value origin step} {
    return [expr {$origin + int(ceil(($value - $origin) / double($step))) * $step}]
}

# Find the descriptor table and the buffers by master, buffers by channel number
set table {}
set buffers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::env(TABLE_MACRO)} {
        lappend table $inst
    } elseif {$master eq $::env(BUFFER_MACRO)} {
        if {![regexp {\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> channel]} {
            puts "Error: no channel number in [$inst getName]"
            exit 1
        }
        lappend buffers [list $channel $inst]
    }
}
if {[llength $table] != 1 || [llength $buffers] != 8} {
    puts "Error: expected one table and eight buffers, found [llength $table] and [llength $buffers]"
    exit 1
}
set buffers [lsort -integer -index 0 $buffers]

# Stack the column from the south edge, west band to its left. The table faces
# north into the first channel; each pair of buffers then turns its pin edges
# to one shared channel, with the back edges of neighbouring pairs together.
set x [snap_up [expr {[$core xMin] + [ord::microns_to_dbu $::env(WEST_BAND)]}] [$core xMin] $site_width]
set y [$core yMin]
set stack [list [list [lindex $table 0] MX $::env(TABLE_CHANNEL)]]
foreach entry $buffers {
    lassign $entry channel inst
    if {$channel % 2 == 0} {
        lappend stack [list $inst R0 $::env(BACK_TO_BACK_GAP)]
    } else {
        lappend stack [list $inst MX $::env(BUFFER_CHANNEL)]
    }
}
foreach entry $stack {
    lassign $entry inst orient space
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts "macros: [$inst getName] at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]]) $orient"
    set y [snap_up [expr {[$box yMax] + [ord::microns_to_dbu $space]}] [$core yMin] $row_height]
}
set top [expr {[$core yMax] - [[[lindex $stack end 0] getBBox] yMax]}]
puts "macros: [format %.1f [ord::dbu_to_microns $top]] um from the last buffer to the core's north edge"

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
check_macros

save_stage 3_macros
