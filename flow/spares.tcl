# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Cluster rows, left to right; each input is tied low by the row's tie cells
set cluster_rows {
    {sdfrbp_1 sdfrbp_1 tielo tielo}
    {mux2_1 mux2_1 xor2_1 buf_4 a21oi_1 o21ai_1 tielo tielo}
    {nand2_1 nand2_1 nand2_1 nor2_1 nor2_1 nor2_1 inv_1 inv_1 tielo}
}
set tie_loads 8

# Measure the cluster's footprint
set footprint_width 0
foreach cells $cluster_rows {
    set width 0
    foreach kind $cells {
        incr width [[$db findMaster sg13g2_$kind] getWidth]
    }
    set footprint_width [expr {max($footprint_width, $width)}]
}
set footprint_height [expr {[llength $cluster_rows] * $row_height}]

# Collect what a cluster must keep clear of: macros with their halos, and the
# placement blockages, which are the keep-out and the corridor
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set clearance [ord::microns_to_dbu 2]
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "spares: [llength $obstacles] macro halos and blockages to keep clear of"

# List every row-aligned anchor where a whole cluster fits in free core area
set step [ord::microns_to_dbu 10]
set anchors {}
for {set y [$core yMin]} {$y + $footprint_height <= [$core yMax]} {incr y [expr {3 * $row_height}]} {
    for {set x [$core xMin]} {$x + $footprint_width <= [$core xMax]} {incr x $step} {
        set x0 [expr {$x - $clearance}]
        set y0 [expr {$y - $clearance}]
        set x1 [expr {$x + $footprint_width + $clearance}]
        set y1 [expr {$y + $footprint_height + $clearance}]
        set free 1
        foreach box $obstacles {
            lassign $box bx0 by0 bx1 by1
            if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend anchors [list $x $y [expr {$x + $footprint_width / 2}] [expr {$y + $footprint_height / 2}]]
        }
    }
}
puts "spares: [llength $anchors] free places for a cluster"

proc nearest_anchor {x y {box {}}} {
    global anchors
    set best {}
    set best_distance 0
    foreach anchor $anchors {
        lassign $anchor ax ay cx cy
        if {$box ne "" && ($cx < [lindex $box 0] || $cx >= [lindex $box 2] ||
                           $cy < [lindex $box 1] || $cy >= [lindex $box 3])} {
            continue
        }
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $anchor
            set best_distance $distance
        }
    }
    return $best
}

# Take the free place nearest the middle of each tile of the grid, unless a
# cluster already stands within half a pitch. The tiles start
# SPARE_GRID_OFFSET below the core's south edge.
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set sites {}
set grid_y [expr {[$core yMin] - [ord::microns_to_dbu $::env(SPARE_GRID_OFFSET)]}]
for {set ty $grid_y} {$ty < [$core yMax]} {incr ty $pitch} {
    for {set tx [$core xMin]} {$tx < [$core xMax]} {incr tx $pitch} {
        set tile [list $tx $ty [expr {$tx + $pitch}] [expr {$ty + $pitch}]]
        set anchor [nearest_anchor [expr {$tx + $pitch / 2}] [expr {$ty + $pitch / 2}] $tile]
        if {$anchor eq ""} {
            continue
        }
        set crowded 0
        foreach site $sites {
            if {hypot([lindex $site 2] - [lindex $anchor 2], [lindex $site 3] - [lindex $anchor 3]) < $pitch / 2} {
                set crowded 1
            }
        }
        if {!$crowded} {
            lappend sites $anchor
        }
    }
}
set on_grid [llength $sites]

# Add a cluster beside the register furthest from one, until every register
# of the function lies within SPARE_REACH
set registers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set reach [ord::microns_to_dbu $::env(SPARE_REACH)]
while {1} {
    set furthest {}
    set furthest_distance 0
    foreach register $registers {
        lassign $register name x y
        set distance {}
        foreach site $sites {
            set d [expr {hypot([lindex $site 2] - $x, [lindex $site 3] - $y)}]
            if {$distance eq "" || $d < $distance} {
                set distance $d
            }
        }
        if {$distance > $furthest_distance} {
            set furthest $register
            set furthest_distance $distance
        }
    }
    if {$furthest_distance <= $reach} {
        break
    }
    lassign $furthest name x y
    set anchor [nearest_anchor $x $y]
    if {$anchor in $sites} {
        puts "Error: register [string map {\\ {}} $name] is [format %.0f [expr {$furthest_distance / $dbu}]] um\
            from a cluster, and no free place lies nearer"
        exit 1
    }
    lappend sites $anchor
    puts [format "spares: cluster added beside %s, %.0f um from the nearest" [string map {\\ {}} $name] \
        [expr {$furthest_distance / $dbu}]]
}
puts [format "spares: %d clusters, %d on the grid of %.0f um, every register within %.0f um of one" \
    [llength $sites] $on_grid $::env(SPARE_PITCH) [expr {$furthest_distance / $dbu}]]

# Build each cluster: cells in rows from its anchor, inputs tied low. The
# combinational cells, ties and their nets are dont_touch so that no repair
# sizes, buffers or removes them; the flops stay free, and with their clock
# pins tied low the tree builder passes them over.
proc row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[lindex [$row getOrigin] 1] == $y} {
            return [$row getOrient]
        }
    }
    return R0
}
set untouched {}
set cells 0
set area 0
set cluster 0
foreach site [lsort -integer -index 1 [lsort -integer -index 0 $sites]] {
    lassign $site ax ay
    set prefix [format spare_%02d $cluster]
    set inputs {}
    set ties {}
    set count [dict create]
    set y $ay
    foreach kinds $cluster_rows {
        set x [expr {$ax / $site_width * $site_width}]
        foreach kind $kinds {
            set index [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
            dict set count $kind [expr {$index + 1}]
            set master [$db findMaster sg13g2_$kind]
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
            $inst setOrient [row_orient $y]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {$kind eq "tielo"} {
                lappend ties $inst
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend inputs $iterm
                    }
                }
            }
            if {![string match sdf* $kind]} {
                lappend untouched $inst
            }
            incr x [$master getWidth]
            incr cells
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
        incr y $row_height
    }
    if {[llength $inputs] > $tie_loads * [llength $ties]} {
        puts "Error: [llength $inputs] spare inputs for [llength $ties] tie cells of $tie_loads loads"
        exit 1
    }
    set t 0
    foreach tie $ties {
        set net [odb::dbNet_create $block ${prefix}_low_$t]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$t * $tie_loads}] [expr {($t + 1) * $tie_loads - 1}]] {
            $iterm connect $net
        }
        lappend untouched $net
        incr t
    }
    incr cluster
}
connect_supplies
foreach object $untouched {
    $object setDoNotTouch 1
}
set spare_area [expr {$area / double($dbu) / $dbu}]
puts [format "spares: %d clusters of %d cells, %.0f um2" $cluster [expr {$cells / $cluster}] $spare_area]
