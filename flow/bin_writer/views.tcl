source [file join [file dirname [info script]] setup.tcl]

# hand-off views of the top: its abstract, and a timing model for each
# corner, written one corner a session, since a model written with several
# corners loaded takes the slow corner's clock to output at every corner
set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
file mkdir $views
load_stage 6_final

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/bin_writer.lef
}

# no port drivers, which the model would count into every arc
set port_drivers 0
set ::clock_tree_built 1
read_spef $results/6_final.spef
read_constraints $::env(SDC_FILE)
write_timing_model -cell_name bin_writer -library_name bin_writer_$corner $views/bin_writer_$corner.lib
