foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    set option($key) $value
}
foreach key {top rtl sdc libs netlist reports} {
    if {![info exists option($key)] || $option($key) eq ""} {
        error "synth.tcl: $key is not given"
    }
}
foreach {key default} {defines {} params {} macro_libs {} dont_use {} stages {} threads 4 sdc_dirs {}} {
    if {![info exists option($key)]} {
        set option($key) $default
    }
}

set_thread_count $option(threads)
file mkdir $option(reports)

# libraries: standard cells in Vt order, macros last
read_liberty {*}$option(libs)
if {[llength $option(macro_libs)]} {
    read_liberty {*}$option(macro_libs)
}
set_dont_use $option(dont_use)

# sources
set read_options {}
foreach define $option(defines) {
    lappend read_options -define $define
}
foreach param $option(params) {
    lappend read_options -parameter $param
}
foreach folder [lsort -unique [lmap file $option(rtl) {file dirname $file}]] {
    lappend read_options -include $folder
}
read_rtl -top $option(top) {*}$read_options {*}$option(rtl)

# registers stay as written, in the polarity of the source, so that the
# sign-off register check and the equivalence check can pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# each constant output gets its own tie cell, so scan can take the scan
# outputs over without touching other ports
set_tie_cells -per_port

# the constraints may source files of one more folder than their own
set sdc_options {}
if {[llength $option(sdc_dirs)] > 1} {
    error "synth.tcl: the constraints may read one folder besides their own"
}
if {[llength $option(sdc_dirs)]} {
    lappend sdc_options -read_dir [lindex $option(sdc_dirs) 0]
}
read_sdc {*}$sdc_options $option(sdc)

if {$option(stages) ne ""} {
    file delete -force $option(stages)
    synthesize -stages $option(stages)
} else {
    synthesize
}

report_results > $option(reports)/synth_results.txt
report_cell_usage > $option(reports)/synth_cells.txt
report_estimate > $option(reports)/synth_estimate.txt
report_checks -path_count 20 > $option(reports)/synth_paths.txt
write_register_record $option(reports)/synth_registers.tsv
write_netlist $option(netlist)
