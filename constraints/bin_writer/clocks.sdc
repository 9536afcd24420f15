if {$constraint_mode eq "shift"} {
    create_clock -name test_clk -period 10000 [get_ports clk_test]
    set_clock_uncertainty -setup 100 [get_clocks test_clk]
    set_clock_uncertainty -hold 8 [get_clocks test_clk]
} else {
    create_clock -name core_clk -period 1176 [get_ports clk_core]
    # the control clock is divided from the core clock outside the block and
    # is edge-aligned with it, so the two are timed as one
    create_generated_clock -name ctl_clk -source [get_ports clk_core] -divide_by 2 [get_ports clk_ctl]
    set_clock_uncertainty -setup 35 [get_clocks core_clk]
    set_clock_uncertainty -setup 70 [get_clocks ctl_clk]
    set_clock_uncertainty -hold 8 [get_clocks {core_clk ctl_clk}]
    # clk_ctl may reach its pin up to ctl_alignment before or after clk_core
    # at every corner (integration notes, Clocks). The offset adds to the
    # uncertainty of the paths between the two clocks, in both directions and
    # at setup and hold, and to nothing else.
    set ctl_alignment 50
    foreach {from to setup} {core_clk ctl_clk 70 ctl_clk core_clk 35} {
        set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {$setup + $ctl_alignment}]
        set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {8 + $ctl_alignment}]
    }
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port environment
# the top's timing views are written with port_drivers at 0, because a
# timing model counts the clock pin's driver into every arc
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival at the registers, which
# moves once the tree is built
source /opt/signoff/sdc.tcl
