source [file join [file dirname [info script]] setup.tcl]

load_stage 4_cts
router_settings
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock M5-M7
set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# global route, repair on its wires, then again with the repairs
set_global_routing_layer_adjustment M2-M4 0.25
# the strip's traffic between the two rows crosses the band south of the
# row channel upright, where M3 and M5 alone overflowed; M5 carries no pins,
# so detailed routing needs less of it in reserve
set_global_routing_layer_adjustment M5 0.10
# the links cross the slices on the kept M6 bands and on M7 alone, and
# those runs are long and straight, so these layers are counted nearly full
set_global_routing_layer_adjustment M6-M7 0.05
hold_links_high
global_route -congestion_report_file $reports/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 5_1_grt_before
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    report_checks -path_delay min -scene $scene -group_path_count 5000 -format end > $reports/5_1_grt.hold_before_$scene.txt
    report_checks -path_delay min -scene $scene -format full_clock_expanded >> $reports/5_1_grt.hold_before_$scene.txt
}
repair_design
repair_timing -setup -skip_buffer_removal
# the delay cells serve hold alone: freed for the other repairs, they were
# taken as the smallest buffers and undid the hold repair of the tree stage
unset_dont_use $delay_cells
# a margin of 0 still pads the ends that meet hold narrowly, which took
# 1,700 cells here with no end missing; just under 0 it repairs misses alone
repair_timing -hold -hold_margin -1
set_dont_use $delay_cells
detailed_placement
global_connect
global_route -congestion_report_file $reports/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 5_1_grt
release_links
save_stage 5_1_grt
