# an object that matches nothing leaves a constraint without effect, so every
# warning while the constraints are read stops the flow
proc read_constraints {file} {
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    set warnings [regexp -all -inline -line {^.*\mWARNING\M.*$|^Warning:.*$} $log]
    if {[llength $warnings]} {
        error "[llength $warnings] warnings in $file:\n[join $warnings \n]"
    }
}

# every endpoint timed, every clock pin clocked, no loop
proc check_constraints {report} {
    check_setup -verbose > $report
    set channel [open $report]
    set findings [string trim [read $channel]]
    close $channel
    if {$findings ne ""} {
        error "check_setup found gaps in the constraints (see $report):\n[string range $findings 0 2000]"
    }
}
