source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/tree.tcl

load_stage 3_place
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers

# a buffer at every switching port, which repairs then keep; the scan
# outputs leave straight from the last flop of their chain otherwise
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs

# the tree is routed on M5, not at the platform's mean of 51 ohm/um
set_wire_rc -clock -layer M5

# tree; the register files stay on the root net, because this builder
# balances their clock pins with the registers' (taken off and hung on the
# leaves afterwards, their 25 fF pins came 160 ps late)
set max_skew 50
set max_slew 60
clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew -apply_ndr none
estimate_parasitics -placement
report_clock_spread core_clk $reports/4_1_cts.clock.txt
report_stage_timing 4_1_cts

# port budgets from the mean clock arrival
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# scan_en is left free here so that the shift paths get hold repair too
unset_case_analysis [get_ports scan_en]

# repair at the slow and the fast corner; hold keeps a margin for flat timing
# at the top, which reads hold inside a block a few ps worse
set hold_margin 8
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
estimate_parasitics -placement

set_case_analysis 0 [get_ports scan_en]
check_constraints $reports/4_cts.check_setup.txt
check_placement_legal $reports/4_cts.placement.txt
check_supplies VDD VSS $reports/4_cts.grid

report_clock_spread core_clk $reports/4_cts.clock.txt
report_stage_timing 4_cts
report_stage_design 4_cts
save_stage 4_cts
