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

# bin-state loop clock buffers: the builder hangs the 46 flops of a lane's
# update or previous state on one BUFx10 beside the gate, and the two of a
# lane came out on one rail with both gates, the slice's hottest logic at
# the virus load; each moves to the middle of its own flops and keeps free
# sites beside it
set block [ord::get_db_block]
set loop_buffers {}
foreach lane {0 1 2 3} {
    foreach stage {update previous} {
        set gate [$block findInst u_lane$lane.u_${stage}_gate.u_icg]
        foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
            set buffer [$load getInst]
            if {![string match BUF* [[$buffer getMaster] getName]]} {
                continue
            }
            set sum_x 0.0
            set sum_y 0.0
            set sinks 0
            foreach sink [[[$buffer findITerm Y] getNet] getITerms] {
                if {[$sink isInputSignal]} {
                    set box [[$sink getInst] getBBox]
                    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                    incr sinks
                }
            }
            set box [$buffer getBBox]
            $buffer setLocation [expr {round($sum_x / $sinks - [$box getDX] / 2.0)}] \
                [expr {round($sum_y / $sinks - [$box getDY] / 2.0)}]
            lappend loop_buffers [$buffer getName]
        }
    }
}
set_placement_padding -instances [get_cells $loop_buffers] -left 20 -right 20
detailed_placement
puts "clock: [llength $loop_buffers] loop clock buffers at the middle of their flops"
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
