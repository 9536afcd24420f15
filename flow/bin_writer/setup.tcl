set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
foreach library {platform stage constraints scan checks tree} {
    source $flow_lib/$library.tcl
}

set design bin_writer
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(THREADS)
read_platform SS
read_lef $::env(SLICE_LEF)
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    foreach corner $::env(CORNERS) {
        read_liberty -corner $corner [regsub {_SS\.lib$} $::env(SLICE_LIB) _$corner.lib]
    }
} elseif {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] == 1} {
    # one corner alone, as for the timing views
    read_liberty [regsub {_SS\.lib$} $::env(SLICE_LIB) _$::env(CORNERS).lib]
} else {
    read_liberty $::env(SLICE_LIB)
}

# the control clock is divided outside the block, so with propagated clocks
# the timer finds no path from clk_core to clk_ctl and warns at every read;
# its latency then counts from its own pin, as intended
suppress_message STA 1062
# each slice's cmd_slice pins are tied to its own index on purpose
suppress_message STA 3793

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* ICGx*}

# settings of the router's own, which stand with the tools; they are kept in
# the database, so each stage gives them again after loading it
proc router_settings {} {
    if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
        source $::env(PNR_SETTINGS)
    }
}

# M8 and M9 carry only the supply mesh
set signal_layers M2-M7

# the wires of the links over the slices: the nets between two repeaters,
# or between a slice pin and a repeater, which placement holds with
# dont_touch; the router's settings keep them on M6 and M7 at global route
# (hold_links_high and release_links)
proc link_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            continue
        }
        set link 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock] && ![string match link_repeater* [$inst getName]]} {
                set link 0
                break
            }
        }
        if {$link} {
            lappend nets [$net getName]
        }
    }
    return $nets
}


# check_setup counts the first stages of the reset synchronizers as
# unconstrained endpoints, because the reset pins reach them through
# set_max_delay alone; those two are let through and any other finding stops
# the flow
proc check_top_constraints {report} {
    if {![catch {check_constraints $report}]} {
        return
    }
    set channel [open $report]
    set findings [read $channel]
    close $channel
    set kept {}
    foreach section [regexp -all -inline -line {^\S.*(?:\n[ \t]+\S.*)*} [string trim $findings]] {
        set lines [split $section \n]
        set names [lmap line [lrange $lines 1 end] {string trim $line}]
        set others [lsearch -all -inline -not -regexp $names {^u_(core|ctl)_reset\.first_stage_n\S*/D$}]
        if {![string match "*unconstrained endpoints*" [lindex $lines 0]] || [llength $others]} {
            lappend kept $section
        }
    }
    if {[llength $kept]} {
        error "check_setup found gaps in the constraints (see $report):\n[string range [join $kept \n] 0 2000]"
    }
    puts "constraints: only the reset synchronizers' first stages are bounded by set_max_delay alone"
}
