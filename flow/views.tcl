# Hand-off views of the final layout

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/checks.tcl
set file $::env(VIEW_FILE)

# Cut one box out of a list of boxes, each {x0 y0 x1 y1}
proc cut_box {boxes cut} {
    lassign $cut cx0 cy0 cx1 cy1
    set pieces {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
            lappend pieces $box
            continue
        }
        if {$cy0 > $y0} {
            lappend pieces [list $x0 $y0 $x1 $cy0]
        }
        if {$cy1 < $y1} {
            lappend pieces [list $x0 $cy1 $x1 $y1]
        }
        set low [expr {max($y0, $cy0)}]
        set high [expr {min($y1, $cy1)}]
        if {$cx0 > $x0} {
            lappend pieces [list $x0 $low $cx0 $high]
        }
        if {$cx1 < $x1} {
            lappend pieces [list $cx1 $low $x1 $high]
        }
    }
    return $pieces
}

proc lef_rect {box} {
    return [format "        RECT  %s %s %s %s ;" {*}[lmap value $box {ord::dbu_to_microns $value}]]
}

switch $::env(VIEW_KIND) {
    lef {
        open_stage $::env(BUILD)/$::env(FINAL_STAGE).odb
        set block [ord::get_db_block]
        set die [$block getDieArea]
        set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
        set keepout [keepout_box]

        # Take the pins from the abstract, whose obstructions also cover the
        # keep-out and are replaced below
        write_abstract_lef -bloat_occupied_layers $file
        set fh [open $file]
        set text [read $fh]
        close $fh
        set obs_start [string first "\n  OBS\n" $text]
        set obs_end [string first "\nEND $::env(DESIGN)\n" $text]
        if {$obs_start < 0 || $obs_end < 0} {
            puts "Error: no obstructions in the abstract of $::env(DESIGN)"
            exit 1
        }
        set head [string range $text 0 $obs_start]
        set tail [string range $text [expr {$obs_end + 1}] end]

        # Give the supply straps that cross the keep-out as ports of VDD and
        # VSS, cut to the keep-out, so that the monitor's grid can land on them
        set straps 0
        foreach net_name {VDD VSS} {
            set ports {}
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach shape [$swire getWires] {
                    if {[$shape isVia]} {
                        continue
                    }
                    set layer [[$shape getTechLayer] getName]
                    if {$layer ni {TopMetal1 TopMetal2}} {
                        continue
                    }
                    set box [list [expr {max([$shape xMin], [lindex $keepout 0])}] \
                        [expr {max([$shape yMin], [lindex $keepout 1])}] \
                        [expr {min([$shape xMax], [lindex $keepout 2])}] \
                        [expr {min([$shape yMax], [lindex $keepout 3])}]]
                    if {[lindex $box 0] >= [lindex $box 2] || [lindex $box 1] >= [lindex $box 3]} {
                        continue
                    }
                    append ports "    PORT\n      LAYER $layer ;\n[lef_rect $box]\n    END\n"
                    incr straps
                }
            }
            set end_pin "  END $net_name\n"
            set at [string first $end_pin $head]
            if {$at < 0} {
                puts "Error: no pin $net_name in the abstract"
                exit 1
            }
            set head [string replace $head $at [expr {$at + [string length $end_pin] - 1}] "$ports$end_pin"]
        }

        # Cover the die on every layer but in the keep-out. On TopMetal2 the
        # bond pads stay uncovered, since they are the pins.
        set open_boxes [cut_box [list $die_box] $keepout]
        set bond_pads {}
        foreach bterm [$block getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach shape [$pin getBoxes] {
                    lappend bond_pads [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        set obstructions "  OBS\n"
        foreach layer {OVERLAP Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
            set boxes $open_boxes
            if {$layer eq "TopMetal2"} {
                foreach pad $bond_pads {
                    set boxes [cut_box $boxes $pad]
                }
            }
            append obstructions "    LAYER $layer ;\n"
            foreach box $boxes {
                append obstructions "[lef_rect $box]\n"
            }
        }
        append obstructions "  END\n"

        set fh [open $file w]
        puts -nonewline $fh "$head$obstructions$tail"
        close $fh
        puts "views: $straps strap ports in the keep-out, [llength $bond_pads] bond pads, keep-out open below TopMetal1"
    }
    spef {
        # The open tool extracts from the final DEF, because the router's own
        # extraction counts each bond pad and its metal into the port's net
        # (1.85 pF on spi_mosi, against the pad pin's 0.19 pF). The rules are
        # nominal, so the capacitance is scaled to the corner.
        read_def $::env(BUILD)/final.def
        source $::env(RC_FILE)
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        adjust_rc -cc_factor $::env(VIEW_RC_SCALE) -gndc_factor $::env(VIEW_RC_SCALE)
        write_spef $file
    }
    sdc {
        # Write the mode's constraints as the flat design reads them, with the trees built
        open_stage $::env(BUILD)/$::env(FINAL_STAGE).odb
        set ::clock_tree_built 1
        read_constraints $::env(VIEW_SDC)
        write_sdc -map_hpins $file
    }
    liberty {
        # Time on the corner's SPEF view. The constraints lack the board's
        # driving cells, which the model would otherwise count into every arc
        # of its ports.
        open_stage $::env(BUILD)/$::env(FINAL_STAGE).odb
        read_spef $::env(VIEW_SPEF)
        set ::clock_tree_built 1
        read_constraints $::env(VIEW_SDC)
        write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) $file

        # Give IOVDD the pad supply of the corner's I/O library; the model
        # takes the core supply for every supply pin
        set io_voltage ""
        foreach lib $::env(LIBS) {
            set fh [open $lib]
            regexp {voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)} [read $fh] -> io_voltage
            close $fh
        }
        if {$io_voltage eq ""} {
            puts "Error: no iovdd voltage in the corner's libraries"
            exit 1
        }
        set fh [open $file]
        set text [read $fh]
        close $fh
        if {![regsub {voltage_map\("IOVDD", [0-9.]+\);} $text "voltage_map(\"IOVDD\", $io_voltage);" text]} {
            puts "Error: no IOVDD voltage in $file"
            exit 1
        }
        set fh [open $file w]
        puts -nonewline $fh $text
        close $fh
    }
}
puts "views: wrote $file"
