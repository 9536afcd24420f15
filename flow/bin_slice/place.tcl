source [file join [file dirname [info script]] setup.tcl]

load_stage 2_floorplan
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers

# a first placement, then the pins move to their logic and the chains
# follow the flops
set density 0.62
global_placement -skip_io -density $density
place_pins -hor_layers M6 -ver_layers M5
scan_stitch_chains {scan_in[%d]} {scan_out[%d]} 4 4.0
save_stage 3_1_scan

# timing-driven placement from scratch, repair, legal places
global_placement -timing_driven -density $density
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
estimate_parasitics -placement

check_constraints $reports/3_place.check_setup.txt
check_macros R0
check_placement_legal $reports/3_place.placement.txt
check_supplies VDD VSS $reports/3_place.grid

report_stage_timing 3_place

# the one-cycle bin state loop, from the registered state back to itself
set loop_registers [get_cells {u_lane*.write_state*}]
report_checks -path_delay max -from $loop_registers -to $loop_registers -format full_clock_expanded \
    > $reports/3_place.loop.txt
report_stage_design 3_place
save_stage 3_place
