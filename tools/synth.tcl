# Synthesis of pg_chip

# Inputs come from the make include, so this script names no file itself
set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the slow corner, macros last since the first file sets the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Bar pads, scan flops, latches, delay and three-state cells from mapping
set_dont_use $::env(SYNTH_DONT_USE)

# Keep registers as written, so that the RTL check pairs them and scan sees every flop
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep units as groups for the cell count, but optimise across their borders
set_keep_hierarchy -all -across
set_flatten_separator /

read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top
read_sdc $::env(SYNTH_SDC)

synthesize
report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_cells_by_unit.txt
report_checks -path_count 5 > $reports/synth_paths.txt

write_netlist -flat -paths $::env(SYNTH_NETLIST)
