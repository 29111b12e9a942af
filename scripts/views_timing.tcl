# Hand-off timing views in the timer

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    report_parasitic_annotation
}
read_sdc $::env(CHECK_SDC)

# Print the worst slack of the design and of each group of port paths
proc print_slack {name delay args} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $ends] == 0} {
        puts "figure: $name none"
        return
    }
    set worst [lindex $ends 0]
    puts [format "figure: %s %.4f %s" $name [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
}

puts [format "figure: setup %.4f" [sta::worst_slack -max]]
puts [format "figure: hold %.4f" [sta::worst_slack -min]]
if {[llength [get_clocks -quiet link_clk]] > 0} {
    set link_inputs [get_ports {link_data* link_valid}]
    print_slack credit_setup max -to [get_ports credit_*]
    print_slack credit_hold min -to [get_ports credit_*]
    print_slack link_setup max -from $link_inputs -to [get_clocks link_clk]
    print_slack link_hold min -from $link_inputs -to [get_clocks link_clk]
    print_slack ser_setup max -to [get_ports {ser_data* ser_valid}]
    print_slack ser_hold min -to [get_ports {ser_data* ser_valid}]
    print_slack miso_setup max -to [get_ports spi_miso]
}
