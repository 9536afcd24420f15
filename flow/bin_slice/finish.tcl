source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/tree.tcl

load_stage 5_2_eco
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers

# ASAP7 has no antenna rules, so this finds nothing unless the LEF gains some
set antenna_faults [check_antennas -report_file $reports/6_final.antenna.txt]
if {$antenna_faults} {
    error "finish: $antenna_faults antenna violations (see $reports/6_final.antenna.txt)"
}

# database and DEF first, because extraction drops the router's patches
check_placement_legal $reports/6_final.placement.txt
check_supplies VDD VSS $reports/6_final.grid
save_stage 6_final

# timing on extracted wires at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_stage_timing 6_final

# the one-cycle bin state loop, from the registered state back to itself
set loop_registers [get_cells {u_lane*.write_state*}]
report_checks -path_delay max -from $loop_registers -to $loop_registers -format full_clock_expanded \
    > $reports/6_final.loop.txt
report_clock_spread core_clk $reports/6_final.clock.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final.electrical.txt
