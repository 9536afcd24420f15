source [file join [file dirname [info script]] setup.tcl]

load_stage 5_3_eco
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
check_placement_legal $reports/6_final.placement.txt
check_supplies VDD VSS $reports/6_final.grid
save_stage 6_final

# parasitics of the final layout for the hand-off and the views
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
