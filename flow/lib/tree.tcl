# clock arrival at every register clock pin and the spread of the rising
# edges, for each corner; macros count as sinks too
proc report_clock_spread {clock file} {
    set channel [open $file w]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set arrivals {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
                lappend arrivals [list [get_full_name $pin] $early $late]
            }
        }
        if {[llength $arrivals] == 0} {
            close $channel
            error "clock spread: no arrival of $clock at any register in $corner"
        }
        set lates [lsort -real -index 2 $arrivals]
        set earliest [lindex $lates 0]
        set latest [lindex $lates end]
        set spread [expr {[lindex $latest 2] - [lindex $earliest 2]}]
        puts $channel [format "corner %s clock %s pins %d latency %.1f to %.1f spread %.1f" $corner $clock \
            [llength $arrivals] [lindex $earliest 2] [lindex $latest 2] $spread]
        puts $channel "  earliest [lindex $earliest 0]"
        puts $channel "  latest [lindex $latest 0]"
    }
    close $channel
}
