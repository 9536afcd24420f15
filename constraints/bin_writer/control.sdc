set control_inputs [get_ports {ctl_awvalid ctl_awaddr[*] ctl_wvalid ctl_wdata[*] ctl_wstrb[*] ctl_bready
                               ctl_arvalid ctl_araddr[*] ctl_rready}]
set control_outputs [get_ports {ctl_awready ctl_wready ctl_bvalid ctl_bresp[*] ctl_arready
                                ctl_rvalid ctl_rdata[*] ctl_rresp[*] ctl_irq}]

if {$constraint_mode eq "shift"} {
    set outside [at_mean_arrival test_clk]
    set input_budget 3000
    set output_budget 3000
} else {
    set outside [at_mean_arrival ctl_clk]
    set input_budget 940
    set output_budget 940
}
set_input_delay {*}$outside -max $input_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $output_budget $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs
