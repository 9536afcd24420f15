source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/tree.tcl

load_stage 4_cts
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer M5

# global route; the kept M6 bands are blocked since the floorplan, so M6
# keeps a smaller reserve: the copies of lanes 2 and 3 cross the middle
# macro column on M6 alone, and at 0.25 seven edges there were over by one
# track that detailed routing found free
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.15
global_route -congestion_iterations 100 -congestion_report_file $reports/5_1_grt.congestion.rpt

# repair on the global routes, at both corners
set hold_margin 8
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing

set_case_analysis 0 [get_ports scan_en]
check_constraints $reports/5_1_grt.check_setup.txt
check_placement_legal $reports/5_1_grt.placement.txt
report_clock_spread core_clk $reports/5_1_grt.clock.txt
report_stage_timing 5_1_grt
report_stage_design 5_1_grt
write_db $results/5_1_grt.odb

# rows filled before detailed routing, so that the router sees the fillers
filler_placement [platform_fillers]
global_connect
check_placement_legal $reports/5_route.placement.txt

# detailed route
unset_case_analysis [get_ports scan_en]
detailed_route -output_drc $reports/5_route.drc.rpt -droute_end_iter 64 -verbose 1
detailed_route -check_only -output_drc $reports/5_route.drc_check.rpt
set channel [open $reports/5_route.drc_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set faults [check_wiring]
puts "route: $violations router violations, $faults wiring faults"

set_case_analysis 0 [get_ports scan_en]
check_supplies VDD VSS $reports/5_route.grid
report_stage_design 5_route
save_stage 5_route
if {$violations || $faults} {
    error "route: $violations violations and $faults wiring faults remain (see $reports/5_route.drc_check.rpt)"
}
