# Both reset pins are asynchronous and meet two-stage synchronizers, so their
# paths keep a bound on length and no hold check. In functional operation
# each pin reaches its first stage and, past the synchronizer, its port's AXI
# valids, which must be low at every edge while the pin (ARESETn) is low. The
# path to the valids gets a cycle of the port's clock less the port's output
# budget, as a path from a register does, so that a fall of the pin a cycle
# before an edge reaches the far side of the port by then. In the test modes
# the pins bypass the synchronizers and change only while the clocks are
# stopped, so they get the test clock's period less the 3.0 ns that the
# tester takes on an output.
set reset_pins [get_ports {rst_core_n rst_ctl_n}]
set first_stages [get_cells {u_core_reset.first_stage_n* u_ctl_reset.first_stage_n*}]
if {$constraint_mode eq "func"} {
    set_max_delay 500 -ignore_clock_latency -from $reset_pins -to $first_stages
    set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_ports {axi_awvalid axi_wvalid}]
    set_max_delay 2352 -ignore_clock_latency -from [get_ports rst_ctl_n] -to [get_ports {ctl_bvalid ctl_rvalid}]
} else {
    set_max_delay 7000 -ignore_clock_latency -from $reset_pins
}
set_false_path -hold -from $reset_pins
