source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/views.tcl
source $flow_lib/tree.tcl

# one corner a session, since a model written with several loaded takes the
# slow corner's clock to output at every corner
set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
file mkdir $views
load_stage 6_final
source $results/2_floorplan.plan.tcl

if {$corner eq "SS"} {
    write_block_abstract $views/bin_slice.lef $die_width $die_height $m6_keep_bands 0.2
}

# no port drivers, which the model would count into every arc
set port_drivers 0
set ::clock_tree_built 1
read_spef $results/6_final.spef
read_constraints $::env(SDC_FILE)
report_clock_spread core_clk $reports/6_final.clock_$corner.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final.electrical_$corner.txt
write_timing_model -cell_name bin_slice -library_name bin_slice_$corner $views/bin_slice_$corner.lib
