# Both reset pins are asynchronous and meet two-stage synchronizers, so their
# paths keep a bound on length and no hold check. In functional operation the
# pins reach only the first stages. In the test modes they bypass the
# synchronizers and change only while the clocks are stopped, so they get the
# test clock's period less the 3.0 ns that the tester takes on an output.
set reset_pins [get_ports {rst_core_n rst_ctl_n}]
set first_stages [get_cells {u_core_reset.first_stage_n* u_ctl_reset.first_stage_n*}]
if {$constraint_mode eq "func"} {
    set_max_delay 500 -ignore_clock_latency -from $reset_pins -to $first_stages
} else {
    set_max_delay 7000 -ignore_clock_latency -from $reset_pins
}
set_false_path -hold -from $reset_pins
