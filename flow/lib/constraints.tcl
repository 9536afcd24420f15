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
    # the first timing update of a session, which the port budgets after the
    # tree start, reports library arcs that a linked cell lacks (STA-1122);
    # those concern the fast corner's Liberty and not the constraints
    set warnings [lsearch -all -inline -not $warnings {*STA-1122*}]
    if {[llength $warnings]} {
        error "[llength $warnings] warnings in $file:\n[join $warnings \n]"
    }
}

# every endpoint timed, every clock pin clocked, no loop; an input that only
# starts a set_max_delay (an asynchronous reset) needs no input delay
proc check_constraints {report} {
    check_setup -verbose > $report
    set channel [open $report]
    set findings [read $channel]
    close $channel
    set kept {}
    foreach section [regexp -all -inline -line {^\S.*(?:\n[ \t]+\S.*)*} [string trim $findings]] {
        set lines [split $section \n]
        set title [lindex $lines 0]
        set names [lmap line [lrange $lines 1 end] {string trim $line}]
        if {[string match "*input ports missing set_input_delay*" $title]} {
            set names [lmap port $names {
                if {[bounded_by_max_delay $port]} continue
                set port
            }]
            if {[llength $names] == 0} {
                continue
            }
            set title "Warning: There are [llength $names] input ports missing set_input_delay."
        }
        lappend kept [join [concat [list $title] [lmap name $names {string cat "  " $name}]] \n]
    }
    set channel [open $report w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    if {[llength $kept]} {
        error "check_setup found gaps in the constraints (see $report):\n[string range [join $kept \n] 0 2000]"
    }
}

proc bounded_by_max_delay {port} {
    with_output_to_variable paths {report_checks -from [get_ports $port] -path_delay max}
    return [regexp -line {^\s*-?[0-9.]+\s+-?[0-9.]+\s+max_delay\s*$} $paths]
}
