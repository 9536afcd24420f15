set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
foreach library {platform stage constraints scan checks} {
    source $flow_lib/$library.tcl
}

set design bin_slice
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(THREADS)
read_platform SS

# weak drives crowd the routing, DFFHQx4 has no scan twin, and no register
# may have an asynchronous control or be a latch
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* ICGx*}

# M7 and above belong to the top
set signal_layers M2-M6
