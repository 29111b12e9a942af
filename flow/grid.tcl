# Power grid

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/checks.tcl
open_stage $::env(BUILD)/3_macros.odb
connect_supplies

# Core grid: ring next to the pads, straps on the two top metals, rails on Metal1
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
    -widths $::env(RING_WIDTH) -spacings $::env(RING_SPACING) -pad_offsets $::env(RING_OFFSET)
add_pdn_stripe -grid core_grid -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::env(STRAP_WIDTH) \
    -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET) -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $::env(STRAP_WIDTH) \
    -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET) -extend_to_core_ring

# Keep the rail vias narrow. A via stack as wide as the strap covers every
# upright track of Metal2 and Metal4 beneath it at each rail, which cut the
# routing capacity of each strap column by 85% and overflowed the columns
# beside the macros. The busiest stack carries 0.12 mA, 7% of what four cuts
# are rated for.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $::env(RAIL_VIA_COLUMNS)
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 straps across each macro's whole width join its upright
# Metal4 supply stripes (VDD!, VDDARRAY!, VSS!) and reach the TopMetal1 straps
define_pdn_grid -name sram_grid -macro -cells [list $::env(TABLE_MACRO) $::env(BUFFER_MACRO)] \
    -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $::env(SRAM_STRAP_WIDTH) \
    -pitch $::env(SRAM_STRAP_PITCH) -offset $::env(SRAM_STRAP_OFFSET)
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Join each core supply pad to the ring: a stub on the pad's own pin layer out
# of the pad where that layer is not the link's, then a link on the layer that
# crosses the ring on that edge. Links start clear of the pad, since wide
# top-metal wires need 5 um to the pad rails.
proc link_pad {inst} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set core [$block getCoreArea]
    set pad [$inst getBBox]
    set clearance [ord::microns_to_dbu 5]
    set overlap [ord::microns_to_dbu 5]
    if {[[$inst getMaster] getName] eq "sg13g2_IOPadVdd"} {
        set pin vdd
        set net [$block findNet VDD]
        set pin_layer TopMetal2
    } else {
        set pin vss
        set net [$block findNet VSS]
        set pin_layer TopMetal1
    }

    # Find the pin shape nearest the core, in die coordinates
    set transform [$inst getTransform]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set centre [expr {([$core yMin] + [$core yMax]) / 2}]
    if {[$pad dx] > [$pad dy]} {
        set edge [expr {[$pad xMax] < $middle ? "west" : "east"}]
    } else {
        set edge [expr {[$pad yMax] < $centre ? "south" : "north"}]
    }
    set best {}
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne $pin_layer} {
                continue
            }
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            set reach [dict get {west {xMax 1} east {xMin -1} south {yMax 1} north {yMin -1}} $edge]
            set depth [expr {[lindex $reach 1] * [$rect [lindex $reach 0]]}]
            if {$best eq "" || $depth > [lindex $best 0]} {
                set best [list $depth [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
            }
        }
    }
    lassign [lindex $best 1] x0 y0 x1 y1

    # Narrow the stub and link to PAD_LINK_WIDTH about the pin's middle: the
    # kit's rules want slits in top metal over 30 um wide, and the full pad
    # width of 80 um broke them at every pad
    set half [expr {[ord::microns_to_dbu $::env(PAD_LINK_WIDTH)] / 2}]
    if {$edge in {west east}} {
        set middle [expr {($y0 + $y1) / 2}]
        set y0 [expr {max($y0, $middle - $half)}]
        set y1 [expr {min($y1, $middle + $half)}]
    } else {
        set middle [expr {($x0 + $x1) / 2}]
        set x0 [expr {max($x0, $middle - $half)}]
        set x1 [expr {min($x1, $middle + $half)}]
    }

    # Find the ring wire of the net on this edge, on the layer the link crosses
    if {$edge in {west east}} {
        set link_layer TopMetal2
        set ring_layer TopMetal1
    } else {
        set link_layer TopMetal1
        set ring_layer TopMetal2
    }
    set ring {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $ring_layer} {
                continue
            }
            switch $edge {
                west {set beside [expr {[$sbox xMin] > [$pad xMax] && [$sbox xMax] < [$core xMin] && [$sbox yMin] <= $y0 && [$sbox yMax] >= $y1}]}
                east {set beside [expr {[$sbox xMax] < [$pad xMin] && [$sbox xMin] > [$core xMax] && [$sbox yMin] <= $y0 && [$sbox yMax] >= $y1}]}
                south {set beside [expr {[$sbox yMin] > [$pad yMax] && [$sbox yMax] < [$core yMin] && [$sbox xMin] <= $x0 && [$sbox xMax] >= $x1}]}
                north {set beside [expr {[$sbox yMax] < [$pad yMin] && [$sbox yMin] > [$core yMax] && [$sbox xMin] <= $x0 && [$sbox xMax] >= $x1}]}
            }
            if {$beside} {
                set ring $sbox
            }
        }
    }
    if {$ring eq ""} {
        puts "Error: no $ring_layer ring wire of [$net getName] faces [$inst getName]"
        exit 1
    }

    # Draw the stub and the link
    set swire [odb::dbSWire_create $net ROUTED]
    set merged [expr {$pin_layer eq $link_layer}]
    switch $edge {
        west {
            set start [expr {$merged ? $x0 : [$pad xMax] + $clearance}]
            set stub [list $x0 $y0 [expr {$start + $overlap}] $y1]
            set link [list $start $y0 [$ring xMax] $y1]
        }
        east {
            set start [expr {$merged ? $x1 : [$pad xMin] - $clearance}]
            set stub [list [expr {$start - $overlap}] $y0 $x1 $y1]
            set link [list [$ring xMin] $y0 $start $y1]
        }
        south {
            set start [expr {$merged ? $y0 : [$pad yMax] + $clearance}]
            set stub [list $x0 $y0 $x1 [expr {$start + $overlap}]]
            set link [list $x0 $start $x1 [$ring yMax]]
        }
        north {
            set start [expr {$merged ? $y1 : [$pad yMin] - $clearance}]
            set stub [list $x0 [expr {$start - $overlap}] $x1 $y1]
            set link [list $x0 [$ring yMin] $x1 $start]
        }
    }
    set landing [overlap $link [list [$ring xMin] [$ring yMin] [$ring xMax] [$ring yMax]]]
    clear_link_path $net $link_layer $link $landing $edge
    if {!$merged} {
        odb::dbSBox_create $swire [$tech findLayer $pin_layer] {*}$stub STRIPE
        add_top_vias $swire [overlap $stub $link]
    }
    odb::dbSBox_create $swire [$tech findLayer $link_layer] {*}$link STRIPE
    add_top_vias $swire $landing
    puts "grid: [$inst getName] joins the [$net getName] ring on $link_layer"
}

# Clear the way for a link. A pad is as wide as two straps, so a link can
# cover straps of both nets that run on to the outer ring: straps of the
# other net are cut back short of the link, which leaves them joined at
# their far end and at every crossing, and the vias under the link on its
# layer go, those of its own net only where its via array lands.
proc clear_link_path {net layer link landing edge} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set spacing [ord::microns_to_dbu 5]
    lassign $link x0 y0 x1 y1
    set near [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
    foreach other [list [$block findNet VDD] [$block findNet VSS]] {
        foreach swire [$other getSWires] {
            foreach sbox [$swire getWires] {
                set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                    if {$layer ni $layers} {
                        continue
                    }
                    if {$other eq $net ? [crosses $box $landing] : [crosses $box $near]} {
                        odb::dbSBox_destroy $sbox
                    }
                } elseif {$other ne $net && [[$sbox getTechLayer] getName] eq $layer && [crosses $box $near]} {
                    lassign $box bx0 by0 bx1 by1
                    switch $edge {
                        north {set by1 [expr {$y0 - $spacing}]}
                        south {set by0 [expr {$y1 + $spacing}]}
                        east {set bx1 [expr {$x0 - $spacing}]}
                        west {set bx0 [expr {$x1 + $spacing}]}
                    }
                    set wire_type [$sbox getWireShapeType]
                    odb::dbSBox_destroy $sbox
                    odb::dbSBox_create $swire [$tech findLayer $layer] $bx0 $by0 $bx1 $by1 $wire_type
                    puts "grid: a [$other getName] strap on $layer is cut back short of the [$net getName] link"
                }
            }
        }
    }
}

# Whether two boxes overlap
proc crosses {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The common part of two boxes
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

# Fill a box with TopVia2 cuts, as the kit's generate rule spaces them
proc add_top_vias {swire box} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    lassign $box x0 y0 x1 y1
    set cut 900
    set pitch 1960
    set enclosure 550
    set columns [expr {($x1 - $x0 - 2 * $enclosure - $cut) / $pitch + 1}]
    set rows [expr {($y1 - $y0 - 2 * $enclosure - $cut) / $pitch + 1}]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr {$pitch - $cut}]
    $params setYCutSpacing [expr {$pitch - $cut}]
    $params setXBottomEnclosure $enclosure
    $params setYBottomEnclosure $enclosure
    $params setXTopEnclosure $enclosure
    $params setYTopEnclosure $enclosure
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    set via [odb::dbVia_create $block pad_link_via_[llength [$block getVias]]]
    $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
    $via setViaParams $params
    odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

# Link the core supply pads, found by master
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
        link_pad $inst
    }
}

check_supplies

save_stage 4_grid
