# Macro columns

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

# Place a macro, fixed, and give its top edge
proc place_macro {inst orient x y} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts "macros: [$inst getName] at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]]) $orient"
    return [$box yMax]
}

set x [snap_up [expr {[$core xMin] + [ord::microns_to_dbu $::env(WEST_BAND)]}] [$core xMin] $site_width]
set y [$core yMin]
if {$::env(MACRO_COLUMNS) == 1} {
    # Stack the column from the south edge, west band to its left. The table
    # faces north into the first channel; each pair of buffers then turns its
    # pin edges to one shared channel, with the back edges of neighbouring
    # pairs together.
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
        set top [place_macro $inst $orient $x $y]
        set y [snap_up [expr {$top + [ord::microns_to_dbu $space]}] [$core yMin] $row_height]
    }
    set last $inst
} else {
    # Two columns of four buffers. The table stands at the south end of the
    # west column and faces north into a street of its own. Above it, each
    # street has a row of buffers facing north below it and a row facing
    # south above it, across both columns: channels 0 to 3 share the south
    # street and 4 to 7 the north one. The middle rows stand back to back.
    set buffer_width [[[lindex $buffers 0 1] getMaster] getWidth]
    set east_x [snap_up [expr {$x + $buffer_width + [ord::microns_to_dbu $::env(COLUMN_GAP)]}] [$core xMin] $site_width]

    # With TABLE_WEST the table stands at the core's west edge, so that it
    # ends west of the gap between the columns and the gap opens onto the
    # logic south of the east column. Under the gap, the table left the gap's
    # routes one street to turn in, and global routing overflowed there.
    set table_x [expr {$::env(TABLE_WEST) ? [$core xMin] : $x}]
    set top [place_macro [lindex $table 0] MX $table_x $y]
    set y [snap_up [expr {$top + [ord::microns_to_dbu $::env(TABLE_CHANNEL)]}] [$core yMin] $row_height]
    foreach {channel inst} [concat {*}$buffers] {
        set placed($channel) $inst
    }
    foreach street {0 1} {
        foreach {orient space} [list MX $::env(BUFFER_CHANNEL) R0 $::env(BACK_TO_BACK_GAP)] {
            foreach column_x [list $x $east_x] {
                set channel [expr {4 * $street + ($column_x == $x ? 0 : 2) + ($orient eq "MX" ? 0 : 1)}]
                set top [place_macro $placed($channel) $orient $column_x $y]
            }
            set y [snap_up [expr {$top + [ord::microns_to_dbu $space]}] [$core yMin] $row_height]
        }
    }
    set last $placed(7)
}
set top [expr {[$core yMax] - [[$last getBBox] yMax]}]
puts "macros: [format %.1f [ord::dbu_to_microns $top]] um from the last buffer to the core's north edge"

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Clear the gap between two columns of rows: it is a channel for the routes
# between the streets, which overflowed it at 10 um with cells beside it, and
# rows there would carry rails that no strap reaches
if {$::env(MACRO_COLUMNS) > 1} {
    set gap_west [expr {$x + $buffer_width}]
    set cleared 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $gap_west && [$box xMax] <= $east_x} {
            odb::dbRow_destroy $row
            incr cleared
        }
    }
    puts "macros: $cleared rows cleared from the [format %.1f [ord::dbu_to_microns [expr {$east_x - $gap_west}]]] um gap between the columns"
}
check_macros

save_stage 3_macros
