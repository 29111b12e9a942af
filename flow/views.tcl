# Hand-off views of the final layout

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/checks.tcl
open_stage $::env(BUILD)/$::env(FINAL_STAGE).odb
set file $::env(VIEW_FILE)

switch $::env(VIEW_KIND) {
    lef {
        write_abstract_lef $file
    }
    spef {
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $file
    }
    sdc {
        # Write the mode's constraints as the flat design reads them, with the trees built
        set ::clock_tree_built 1
        read_constraints $::env(VIEW_SDC)
        write_sdc -map_hpins $file
    }
    liberty {
        # The constraints lack the board's driving cells, which the model
        # would otherwise count into every arc of its ports
        extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
        set ::clock_tree_built 1
        read_constraints $::env(VIEW_SDC)
        write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) $file
    }
}
puts "views: wrote $file"
