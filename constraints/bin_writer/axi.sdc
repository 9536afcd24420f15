set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]}]
set axi_outputs [get_ports {axi_awvalid axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*]
                            axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]

if {$constraint_mode eq "shift"} {
    set outside [at_mean_arrival test_clk]
    set input_budget 3000
    set output_budget 3000
} else {
    set outside [at_mean_arrival core_clk]
    set input_budget 590
    set output_budget 650
}
set_input_delay {*}$outside -max $input_budget $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max $output_budget $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs
