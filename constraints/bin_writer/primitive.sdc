set primitive_inputs [get_ports {prim_valid prim_data[*]}]
set primitive_outputs [get_ports prim_ready]

# in shift the tester drives and strobes every pin on the test clock
if {$constraint_mode eq "shift"} {
    set outside [at_mean_arrival test_clk]
    set input_budget 3000
    set output_budget 3000
} else {
    set outside [at_mean_arrival core_clk]
    set input_budget 530
    set output_budget 650
}
set_input_delay {*}$outside -max $input_budget $primitive_inputs
set_input_delay {*}$outside -min 0 $primitive_inputs
set_output_delay {*}$outside -max $output_budget $primitive_outputs
set_output_delay {*}$outside -min 0 $primitive_outputs
