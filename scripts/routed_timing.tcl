# Routed timing session

# Open the routed database at the given corners, with its constraints and
# parasitics; signoff's SPEF of a corner is read where the wrapper names one
proc open_routed_design {corners} {
    set libraries(slow) $::env(CHECK_LIBS)
    set libraries(fast) $::env(CHECK_FAST_LIBS)
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib $libraries($corner) {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        foreach lib $libraries($corners) {
            read_liberty $lib
        }
    }
    set_thread_count $::env(THREADS)
    read_db $::env(CHECK_ODB)
    puts "timing check: read $::env(CHECK_ODB) at [join $corners { and }]"

    # Stop on a constraint that matches nothing
    set ::clock_tree_built 1
    utl::teeStringBegin
    read_sdc $::env(CHECK_SDC)
    set log [utl::teeStringEnd]
    set missing [regexp -all -line {^\[WARNING STA-\d+\].*(?:not found|is empty|matched nothing)} $log]
    if {$missing > 0} {
        puts "timing check: $missing objects in $::env(CHECK_SDC) not found"
        exit 1
    }

    foreach corner $corners {
        set variable CHECK_SPEF_[string toupper $corner]
        if {[info exists ::env($variable)] && $::env($variable) ne ""} {
            set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
            read_spef {*}$option $::env($variable)
            puts "timing check: $corner parasitics from $::env($variable)"
        } else {
            extract_parasitics -for_timing -ext_model_file $::env(CHECK_RC_RULES)
            puts "timing check: parasitics extracted with [file tail $::env(CHECK_RC_RULES)]"
            break
        }
    }
}
