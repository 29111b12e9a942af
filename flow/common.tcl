# Views, stage files and supplies

foreach lef [concat [list $::env(TECH_LEF)] $::env(CELL_LEFS)] {
    read_lef $lef
}

# Read the slow corner alone, or the slow and fast corners where a stage sets
# ::both_corners before it sources this file, to repair hold at the fast one
if {[info exists ::both_corners] && $::both_corners} {
    define_corners slow fast
    foreach lib $::env(LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
}
set_thread_count $::env(THREADS)

# Open the database of the previous stage, if the stage has one
proc open_stage {odb} {
    read_db $odb
    source $::env(RC_FILE)
}

# Write the checkpoint of a stage: the database, and a DEF for other tools
proc save_stage {name} {
    write_db $::env(BUILD)/$name.odb
    write_def $::env(BUILD)/$name.def
}

# Join every supply pin to its net; run again after each cell insertion
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^(VDD|VDD!|VDDARRAY!|vdd)$} -power
    add_global_connection -net VSS -pin_pattern {^(VSS|VSS!|vss)$} -ground
    add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
    add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
    global_connect
}

# The keep-out box in database units, snapped to sites and rows, up to the core's corner
proc keepout_box {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set width [expr {round($::env(KEEPOUT_WIDTH) * [$block getDbUnitsPerMicron] / [$site getWidth]) * [$site getWidth]}]
    set height [expr {round($::env(KEEPOUT_HEIGHT) * [$block getDbUnitsPerMicron] / [$site getHeight]) * [$site getHeight]}]
    return [list [expr {[$core xMax] - $width}] [expr {[$core yMax] - $height}] [$core xMax] [$core yMax]]
}
