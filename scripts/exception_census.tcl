# Census of the implementation constraints' exceptions

source $::env(FLOW_DIR)/common.tcl
open_stage $::env(CENSUS_ODB)
set report $::env(CENSUS_REPORT)

# List the core_clk pins of each sign-off mode in a session of its own:
# the clock pins that launch and the data pins that capture on core_clk
# alone, the macros' read and BIST pins among them
if {$::env(CENSUS_STEP) ne "census"} {
    read_sdc $::env(CENSUS_MODE_SDC)
    set outputs {}
    set inputs {}
    foreach cell [all_registers -cells] {
        foreach edge [get_timing_edges -of_objects $cell] {
            set clocks [lmap clock [get_property [get_property $edge from_pin] clocks] {get_name $clock}]
            if {$clocks ne "core_clk"} {
                continue
            }
            set pin [get_property $edge to_pin]
            if {[get_property $pin direction] eq "output"} {
                lappend outputs [get_full_name [get_property $edge from_pin]]
            } else {
                lappend inputs [get_full_name $pin]
            }
        }
    }
    set out [open $report.$::env(CENSUS_STEP) w]
    puts $out [list [lsort -unique $outputs] [lsort -unique $inputs]]
    close $out
    exit 0
}
set core_outputs {}
set core_inputs {}
foreach mode $::env(CENSUS_MODES) {
    set in [open $report.$mode]
    lassign [read $in] outputs inputs
    close $in
    lappend core_outputs {*}$outputs
    lappend core_inputs {*}$inputs
}
set core_outputs [lsort -unique $core_outputs]
set core_inputs [lsort -unique $core_inputs]
puts "census: [llength $core_outputs] clock pins launch and [llength $core_inputs] data pins capture on core_clk in $::env(CENSUS_MODES)"

# Read the implementation constraints with each exception recorded instead
# of applied, so that every path is timed bare
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename $command census_$command
    proc $command {args} [format {lappend ::exceptions [list %s $args]} $command]
}
set exceptions {}
read_sdc $::env(CENSUS_SDC)
puts "census: [llength $exceptions] exceptions in $::env(CENSUS_SDC)"

# Turn an exception's own options into those of a path search
proc search_options {command options} {
    set search {}
    set delay {max min}
    for {set i 0} {$i < [llength $options]} {incr i} {
        set option [lindex $options $i]
        switch -- $option {
            -from - -to - -through {
                lappend search $option [lindex $options [incr i]]
            }
            -setup {
                set delay max
            }
            -hold {
                set delay min
            }
            -ignore_clock_latency {}
            default {
                if {![string is double -strict $option]} {
                    error "census: option $option of $command is not understood"
                }
            }
        }
    }
    if {$command eq "set_max_delay"} {
        set delay max
    } elseif {$command eq "set_min_delay"} {
        set delay min
    }
    return [list $search $delay]
}

# Name what an option holds: clocks by name, other objects by count
proc describe {options} {
    set words {}
    for {set i 0} {$i < [llength $options]} {incr i} {
        set option [lindex $options $i]
        if {$option ni {-from -to -through}} {
            lappend words $option
            continue
        }
        set objects [lindex $options [incr i]]
        set clocks [lmap object $objects {expr {[catch {get_name $object} name] || [llength [get_clocks -quiet $name]] == 0 || [get_clocks -quiet $name] ne $object ? [continue] : $name}}]
        if {[llength $clocks] == [llength $objects] && [llength $clocks] > 0} {
            lappend words $option [join $clocks ,]
        } else {
            lappend words $option "[llength $objects] objects"
        }
    }
    return [join $words]
}

# Count each exception's endpoints, then look for a path under it that runs
# from a core_clk register or macro to a data pin on core_clk alone
# Buffers read over two cycles (CENSUS_TWO_CYCLE_MASTERS): a multicycle path
# through nothing but their data outputs may hold paths that start at their
# own read port, which the timer names by its clock or data pins, and no other
set two_cycle_masters [expr {[info exists ::env(CENSUS_TWO_CYCLE_MASTERS)] ? $::env(CENSUS_TWO_CYCLE_MASTERS) : {}}]

proc two_cycle_exception {command options} {
    if {$command ne "set_multicycle_path" || [llength $::two_cycle_masters] == 0} {
        return 0
    }
    set throughs 0
    for {set i 0} {$i < [llength $options]} {incr i} {
        set option [lindex $options $i]
        if {$option in {-from -to}} {
            return 0
        }
        if {$option eq "-through"} {
            foreach pin [lindex $options [incr i]] {
                if {[catch {get_property [get_cells -of_objects $pin] ref_name} master] ||
                    $master ni $::two_cycle_masters || ![string match B_DOUT* [get_property $pin lib_pin_name]]} {
                    return 0
                }
                incr throughs
            }
        }
    }
    return [expr {$throughs > 0}]
}

proc two_cycle_start {pin} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_property $pin lib_pin_name]
    return [expr {$master in $::two_cycle_masters && ($name in {B_CLK B_BIST_CLK} || [string match B_DOUT* $name])}]
}

set two_cycle_total 0
set core_from [dict create {*}[concat {*}[lmap name $core_outputs {list $name 1}]]]
set core_to [dict create {*}[concat {*}[lmap name $core_inputs {list $name 1}]]]
set functional_total 0
set out [open $report w]
set index 0
foreach entry $exceptions {
    lassign $entry command options
    incr index
    lassign [search_options $command $options] search delays
    set endpoints {}
    set functional {}
    set two_cycle_reads {}
    set two_cycle [two_cycle_exception $command $options]
    foreach delay $delays {
        foreach path [find_timing_paths {*}$search -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unconstrained] {
            dict set endpoints [get_full_name [get_property $path endpoint]] 1
        }

        # Narrow the search to core_clk starts and ends: clocks stay as a
        # condition on the path, pins and cells are intersected
        set narrowed {}
        set clocks_ok 1
        foreach {option objects} $search {
            set names {}
            foreach object $objects {
                set clock [expr {[catch {get_name $object} name] ? "" : [get_clocks -quiet $name]}]
                if {$clock ne "" && $clock eq $object} {
                    if {$option ne "-through" && $name ne "core_clk"} {
                        set clocks_ok 0
                    }
                } else {
                    lappend names [get_full_name $object]
                }
            }
            switch -- $option {
                -from { set from_names $names }
                -to { set to_names $names }
                -through { lappend narrowed -through $objects }
            }
        }
        set starts [lmap name [expr {[info exists from_names] && [llength $from_names] ? $from_names : [dict keys $core_from]}] {
            expr {[dict exists $core_from $name] ? $name : [continue]}}]
        set ends [lmap name [expr {[info exists to_names] && [llength $to_names] ? $to_names : [dict keys $core_to]}] {
            expr {[dict exists $core_to $name] ? $name : [continue]}}]
        unset -nocomplain from_names to_names
        if {!$clocks_ok || [llength $starts] == 0 || [llength $ends] == 0} {
            continue
        }
        set narrowed [concat [list -from [get_pins $starts]] $narrowed [list -to [get_pins $ends]]]
        foreach path [find_timing_paths {*}$narrowed -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
            if {[get_name [get_property $path startpoint_clock]] eq "core_clk" &&
                [get_name [get_property $path endpoint_clock]] eq "core_clk"} {
                set text [format "%s %s to %s" $delay [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
                if {$two_cycle && [two_cycle_start [get_property $path startpoint]]} {
                    lappend two_cycle_reads $text
                } else {
                    lappend functional $text
                }
            }
        }
    }
    set text [format "%2d %s %s: %d endpoints, %d functional core_clk paths" $index $command [describe $options] \
        [dict size $endpoints] [llength $functional]]
    if {$two_cycle} {
        append text [format ", %d two-cycle buffer reads" [llength $two_cycle_reads]]
        incr two_cycle_total [llength $two_cycle_reads]
    }
    puts "census: $text"
    puts $out $text
    foreach path [lrange $functional 0 4] {
        puts "census:    $path"
        puts $out "   $path"
    }
    incr functional_total [llength $functional]
}
close $out
if {$two_cycle_total > 0} {
    puts "census: $two_cycle_total paths from the two-cycle buffers' read clocks through their data outputs lie under their multicycle paths"
}

if {$functional_total > 0} {
    puts "Error: $functional_total functional core_clk paths lie under exceptions"
    exit 1
}
puts "census: no exception holds a functional path between core_clk registers or macro pins"
