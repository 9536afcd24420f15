# tclsh bump_sources.tcl FRAGMENT CONFIGURATION ?check?
# puts the grid's bump sources into the [power] table of the sign-off
# configuration, or with check only fails where the two differ
lassign $argv fragment configuration mode

set channel [open $fragment]
set sources [split [string trim [read $channel]] \n]
close $channel
if {[llength $sources] != 2 || ![string match "sources.VDD = *" [lindex $sources 0]]
    || ![string match "sources.VSS = *" [lindex $sources 1]]} {
    error "$fragment: expected the VDD and VSS sources"
}

set channel [open $configuration]
set lines [split [read $channel] \n]
close $channel

set kept {}
set table ""
set power_end -1
foreach line $lines {
    if {[regexp {^\[+([^\]]+)\]+} $line -> table]} {
        lappend kept $line
        continue
    }
    if {$table eq "power" && [string match "sources.*" $line]} {
        continue
    }
    lappend kept $line
    if {$table eq "power" && [string trim $line] ne ""} {
        set power_end [expr {[llength $kept] - 1}]
    }
}
if {$power_end < 0} {
    error "$configuration: no \[power\] table"
}
set kept [linsert $kept [expr {$power_end + 1}] {*}$sources]
set text [join $kept \n]

if {$mode eq "check"} {
    if {$text ne [join $lines \n]} {
        puts stderr "$configuration: the bump sources differ from the grid stage's $fragment; run make top-bumps"
        exit 1
    }
    puts "$configuration: bump sources equal those of $fragment"
    exit 0
}
if {$mode ne ""} {
    error "unknown mode $mode"
}
set channel [open $configuration w]
puts -nonewline $channel $text
close $channel
