# Floorplan with pad ring

source $::env(FLOW_DIR)/common.tcl
read_verilog $::env(BUILD)/1_synth.v
link_design $::env(DESIGN)

# Measure the ring from its cells
set db [ord::get_db]
proc microns {value} {
    return [expr {$value / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}
set pad_width [microns [[$db findMaster sg13g2_IOPadIn] getWidth]]
set pad_height [microns [[$db findMaster sg13g2_IOPadIn] getHeight]]
set corner_size [microns [[$db findMaster $::env(CORNER_PAD)] getWidth]]
set bond_size [microns [[$db findMaster $::env(BOND_PAD)] getHeight]]
set ring_offset [expr {$::env(SEAL_MARGIN) + $bond_size}]
set gap [expr {$::env(PAD_PITCH) - $pad_width}]

# Read the pad order
set order {}
set fh [open $::env(PAD_ORDER)]
gets $fh
while {[gets $fh line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend order [split [string trim $line] ,]
    }
}
close $fh
set slots 0
foreach entry $order {
    set slots [expr {max($slots, [lindex $entry 1])}]
}

# Check the package leads: each pad on a lead of its own
set package_leads 100
set leads {}
foreach entry $order {
    lassign $entry edge slot pad lead
    if {$pad eq "filler"} {
        continue
    }
    if {![string is integer -strict $lead] || $lead < 1 || $lead > $package_leads} {
        puts "Error: $pad at $edge slot $slot has no lead from 1 to $package_leads"
        exit 1
    }
    if {$lead in $leads} {
        puts "Error: $pad at $edge slot $slot shares lead $lead"
        exit 1
    }
    lappend leads $lead
}
set unused {}
for {set lead 1} {$lead <= $package_leads} {incr lead} {
    if {$lead ni $leads} {
        lappend unused $lead
    }
}
puts "floorplan: [llength $leads] pads on the $package_leads package leads, leads [join $unused { }] unused"

# Size the die from the ring: corners, slots of one pitch and a closing gap
set ring_side [expr {2 * $corner_size + $slots * $::env(PAD_PITCH) + $gap}]
set die_side [expr {$ring_side + 2 * $ring_offset}]
puts "floorplan: $slots slots of $::env(PAD_PITCH) um per edge, die $die_side x $die_side um"

# Centre the core, on the site grid and the track grid
foreach lib [$db getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} {
        set site [$lib findSite CoreSite]
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set sites [expr {int($::env(CORE_WIDTH) / $site_width)}]
set rows [expr {int($::env(CORE_HEIGHT) / $row_height)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set core_x [expr {round(($die_side - $core_width) / 2 / $::env(TRACK_PITCH_X)) * $::env(TRACK_PITCH_X)}]
set core_y [expr {round(($die_side - $core_height) / 2 / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "floorplan: core %.2f x %.2f um at (%.2f, %.2f)" $core_width $core_height $core_x $core_y]

# Make tracks on the cells' grid for the signal layers
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1
make_tracks TopMetal2

# Make the pad rows
make_fake_io_site -name pad_site -width 1 -height $pad_height
make_fake_io_site -name pad_corner_site -width $corner_size -height $corner_size
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site pad_corner_site \
    -offset $ring_offset

# Find each signal pad by the net on its pad pin, and each supply pad by name
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad]} {
        continue
    }
    set pad_pin [$inst findITerm pad]
    if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
        set pad_by_net([[$pad_pin getNet] getName]) [$inst getName]
    }
}
set placed {}
foreach entry $order {
    lassign $entry edge slot pad
    if {$pad eq "filler"} {
        continue
    }
    if {[info exists pad_by_net($pad)]} {
        set name $pad_by_net($pad)
    } else {
        set name u_pad_[string tolower $pad]_$edge
    }
    if {[$block findInst $name] eq "NULL"} {
        puts "Error: no pad for $pad at $edge slot $slot"
        exit 1
    }
    set position [expr {$ring_offset + $corner_size + $gap + ($slot - 1) * $::env(PAD_PITCH)}]
    place_pad -row IO_[string toupper $edge] -location $position $name
    lappend placed $name
}
puts "floorplan: [llength $placed] pads placed"

# Close the ring with corners and I/O fillers; supplies join first, so that
# the pad rails that abut stay on their nets
connect_supplies
place_corners $::env(CORNER_PAD)
foreach edge {NORTH EAST SOUTH WEST} {
    place_io_fill -row IO_$edge {*}$::env(IO_FILLERS)
}
connect_by_abutment
place_bondpad -bond $::env(BOND_PAD) -offset [list [expr {($pad_width - $bond_size) / 2}] [expr {-$bond_size}]] $placed
remove_io_rows

# Clear the keep-out of rows. Rows stop one row short of its south edge, so
# that no Metal1 rail runs along that edge, where the routing obstruction
# would cut it and leave the cells below unpowered. They stop one site short
# of its west edge, because a cell's well reaches 0.29 um past its outline.
set keepout [keepout_box]
lassign $keepout keep_x keep_y keep_right keep_top
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $keep_y} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set origin [$row getOrigin]
    set count [expr {($keep_x - [lindex $origin 0]) / [$site getWidth] - 1}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $count [$site getWidth]
}

# Bar cells and routing below TopMetal1 from the keep-out
create_blockage -region [list [microns $keep_x] [microns $keep_y] [microns $keep_right] [microns $keep_top]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $keep_x $keep_y $keep_right $keep_top
}
puts "floorplan: keep-out [format %.1f [microns [expr {$keep_right - $keep_x}]]] x [format %.1f [microns [expr {$keep_top - $keep_y}]]] um"

save_stage 2_floorplan
