source [file join [file dirname [info script]] setup.tcl]

load_stage 5_route
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer M5

# extracted wires read hold up to 17 ps worse than the global routes did
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
report_stage_timing 5_2_eco_before

# repair on the extracted wires, then route what changed
set hold_margin 8
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
filler_placement [platform_fillers]
global_connect
detailed_route -output_drc $reports/5_2_eco.drc.rpt -droute_end_iter 64 -verbose 1
detailed_route -check_only -output_drc $reports/5_2_eco.drc_check.rpt
set channel [open $reports/5_2_eco.drc_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set faults [check_wiring]
puts "eco: $violations router violations, $faults wiring faults"

set_case_analysis 0 [get_ports scan_en]
check_placement_legal $reports/5_2_eco.placement.txt
check_supplies VDD VSS $reports/5_2_eco.grid
report_stage_design 5_2_eco
save_stage 5_2_eco
if {$violations || $faults} {
    error "eco: $violations violations and $faults wiring faults remain (see $reports/5_2_eco.drc_check.rpt)"
}
