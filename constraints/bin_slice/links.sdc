# Each link to the top runs register to register with no register on the
# wire, which reaches 330 um to the farthest slice. An input costs the top the
# clock to output of its register (80 ps at SS), the wire (150 ps once sized)
# and 100 ps of skew across the hierarchy, so it gets 600 ps outside and the
# slice keeps 540 ps for a buffer and its input register. An output needs the
# wire (210 ps) and the top's credit or drain logic (460 ps), so it gets 850 ps
# outside and the slice keeps 290 ps to drive the pin from a register beside
# it. In shift the top's 3.0 ns scan budget and its wires fit in 4.0 ns.
set link_inputs [get_ports {rst_n cmd_slice[*] bc_valid bc_data[*] fl_valid fl_chunk[*] fl_starve
                            dr_credit cmd_flush bist_start scan_in[*]}]
set link_outputs [get_ports {bc_credit fl_credit dr_valid dr_data[*] dr_addr[*] dr_mask[*] dr_last
                             cmd_flush_done cmd_idle cmd_dropped[*] bist_done bist_fail[*] scan_out[*]}]

if {$constraint_mode eq "shift"} {
    set outside [at_mean_arrival test_clk]
    set input_budget 4000
    set output_budget 4000
} else {
    set outside [at_mean_arrival core_clk]
    set input_budget 600
    set output_budget 850
}
set_input_delay {*}$outside -max $input_budget $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $output_budget $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs
