source [file join [file dirname [info script]] setup.tcl]

load_stage 2_floorplan
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers

# the long links run on the kept M6 tracks over the slices and on M7 in the
# channels, so their wires are estimated on those layers
set_wire_rc -signal -layers {M6 M7}
set_wire_rc -clock -layer M5

set density 0.6
global_placement -timing_driven -density $density
estimate_parasitics -placement
repair_design
# the links from the far slices are long enough that buffers for slew
# alone leave them slow, so they are sized for timing here
repair_timing -setup
detailed_placement
global_connect
estimate_parasitics -placement
report_stage_timing 3_place
report_stage_design 3_place

check_constraints $reports/3_place.check_setup.txt
check_macros R0
check_placement_legal $reports/3_place.placement.txt
check_supplies VDD VSS $reports/3_place.grid

save_stage 3_place
