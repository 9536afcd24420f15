set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
foreach library {platform stage constraints scan checks} {
    source $flow_lib/$library.tcl
}

set design bin_writer
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(THREADS)
read_platform SS
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* ICGx*}

# M8 and M9 carry only the supply mesh
set signal_layers M2-M7
