source [file join [file dirname [info script]] setup.tcl]

load_stage 5_1_grt
router_settings
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock M5-M7

# fill ahead of detailed routing: decap cells placed after it can break the
# spacing to wires that pass beside them
filler_placement [platform_fillers]
global_connect

# detailed route
detailed_route -output_drc $reports/5_2_route.drc.rpt -output_maze $reports/5_2_route.maze.log \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_placement_legal $reports/5_route.placement.txt
check_supplies VDD VSS $reports/5_route.grid

# the database before extraction, which drops the router's patches
save_stage 5_route

# timing on extracted wires, read back for each corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_route.spef
foreach corner [lmap scene [sta::scenes] {$scene name}] {
    read_spef -corner $corner $results/5_route.spef
}
report_stage_timing 5_route
report_clock_skew -include_internal_latency > $reports/5_route.skew.txt
report_clock_spread core_clk $reports/5_route.core_spread.txt
report_stage_design 5_route
