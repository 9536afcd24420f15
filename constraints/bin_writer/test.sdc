# mode select, static within each mode
switch $constraint_mode {
    func {
        # functional operation holds both test inputs low
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
        # the root muxes pass only the functional clocks, so the test clock
        # pin reaches nothing
        set_case_analysis 0 [get_ports clk_test]
    }
    shift {
        # scan shift, the root muxes select the test clock
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports scan_en]
        # the functional clock pins reach nothing while the root muxes
        # select the test clock
        set_case_analysis 0 [get_ports {clk_core clk_ctl}]
    }
    capture {
        # at-speed capture on the functional clocks
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
        # the root muxes pass only the functional clocks, so the test clock
        # pin reaches nothing
        set_case_analysis 0 [get_ports clk_test]
    }
}

# scan chains
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# outside shift the chains carry no data, and 300 ps outside keeps the wires
# from the pins to the slices within the core cycle
if {$constraint_mode eq "shift"} {
    set outside [at_mean_arrival test_clk]
    set scan_budget 3000
} else {
    set outside [at_mean_arrival core_clk]
    set scan_budget 300
}
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
