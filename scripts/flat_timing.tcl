set platform $::env(PLATFORM_DIR)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
# the placement estimate runs in the place-and-route tool, the timing
# sessions in OpenSTA, which sets no thread count and reads no LEF
if {[llength [info commands set_thread_count]]} {
    set_thread_count $::env(THREADS)
}

proc read_cell_libraries {corner} {
    foreach vt $::env(VT_ORDER) {
        set families {}
        foreach file [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
            regexp {asap7sc7p5t_([A-Z]+)_} [file tail $file] -> family
            if {$family ni $families} {
                lappend families $family
                read_liberty $file
            }
        }
    }
    foreach macro $::env(MACROS) {
        read_liberty $::env(MACRO_LIB_DIR)/$macro.lib
    }
}

# placement estimate of one level's wires, written as SPEF for a flat run
# before the routed parasitics exist
if {$::env(FLAT_STEP) eq "estimate"} {
    read_db $::env(FLAT_DB)
    read_cell_libraries SS
    if {[info exists ::env(FLAT_BLOCK_LIB)]} {
        read_liberty $::env(FLAT_BLOCK_LIB)
    }
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    read_sdc $::env(FLAT_SDC)
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
    exit
}

# one mode at one corner, with both levels linked
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set parasitics $::env(FLAT_PARASITICS)
set tag ${mode}_$corner

read_cell_libraries $corner

read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design bin_writer

set slice_names {}
for {set index 0} {$index < 8} {incr index} {
    set slice [get_cells u_slice$index]
    if {[llength $slice] != 1 || ![string match bin_slice* [get_property $slice ref_name]]} {
        error "flat timing: the top has no slice u_slice$index"
    }
    lappend slice_names u_slice$index
}

# a parasitics path may name the corner as @CORNER@, as sign-off writes one file a corner
set top_spef [string map [list @CORNER@ $corner] $::env(FLAT_TOP_SPEF)]
set slice_spef [string map [list @CORNER@ $corner] $::env(FLAT_SLICE_SPEF)]
read_spef $top_spef
foreach name $slice_names {
    read_spef -path $name $slice_spef
}

# before the clock trees are built the clocks stay ideal, and skew is not measured
set clocks_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set ::clock_tree_built $clocks_built
read_sdc [file join constraints bin_writer $mode.sdc]

# the macros have a typical view only, so they take a wider derate
set macros [get_cells -hierarchical -filter "ref_name =~ fakeregfile*" *]
if {[llength $macros] != 64} {
    error "flat timing: [llength $macros] macros, expected 64"
}
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# paths
report_checks -path_delay max -group_path_count 20 -format end > $reports/$tag.setup.txt
report_checks -path_delay max -fields {slew capacitance fanout} >> $reports/$tag.setup.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/$tag.hold.txt
report_checks -path_delay min -fields {slew capacitance fanout} >> $reports/$tag.hold.txt
report_clock_skew -setup > $reports/$tag.skew.txt
report_clock_skew -hold >> $reports/$tag.skew.txt

proc worst_slack_of {side} {
    # in the timer's own units, ps with these libraries; a slack beyond any
    # period means that no path was timed
    set slack [sta::worst_slack -$side]
    if {![string is double -strict $slack]} {
        error "flat timing: no worst slack ($side): '$slack'"
    }
    if {abs($slack) > 1e6} {
        return INF
    }
    return [format %.2f $slack]
}

set failures {}
set summary [list "mode $mode" "corner $corner" "parasitics $parasitics"]
foreach side {max min} name {setup hold} {
    set slack [worst_slack_of $side]
    lappend summary "${name}_slack_ps $slack"
    if {$slack ne "INF" && $slack < 0} {
        lappend failures "$name slack $slack ps"
    }
}

# skew as the spread of clock arrivals at the registers, over the whole
# hierarchy and inside each slice
set hierarchy_limit $::env(FLAT_SKEW_HIERARCHY_PS)
set slice_limit $::env(FLAT_SKEW_SLICE_PS)
set measured 0
foreach clock [expr {$clocks_built ? [get_clocks *] : {}}] {
    set clock_name [get_name $clock]
    set pins [all_registers -clock $clock -clock_pins]
    if {[llength $pins] == 0} {
        continue
    }
    array unset earliest
    array unset latest
    foreach pin $pins {
        # a pin that the clock does not reach reads as INF or inf, by timer
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            continue
        }
        incr measured
        set name [get_full_name $pin]
        set group [expr {[regexp {^(u_slice\d)/} $name -> slice] ? $slice : "top"}]
        foreach key [list all $group] {
            if {![info exists earliest($key)] || $arrival < $earliest($key)} {
                set earliest($key) $arrival
                set early_pin($key) $name
            }
            if {![info exists latest($key)] || $arrival > $latest($key)} {
                set latest($key) $arrival
                set late_pin($key) $name
            }
        }
    }
    foreach key [lsort [array names earliest]] {
        set skew [format %.1f [expr {$latest($key) - $earliest($key)}]]
        set limit [expr {$key eq "all" ? $hierarchy_limit : ($key eq "top" ? "" : $slice_limit)}]
        lappend summary "skew_ps $clock_name $key $skew\
            (from [format %.1f $earliest($key)] at $early_pin($key) to [format %.1f $latest($key)] at $late_pin($key))"
        if {$limit ne "" && $skew > $limit} {
            lappend failures "$clock_name skew $skew ps over $key, limit $limit"
        }
    }
}
if {!$clocks_built} {
    lappend failures "skew not measured with ideal clocks"
} elseif {$measured == 0} {
    error "flat timing: no register has a clock arrival"
}

# clk_ctl moved against clk_core by the alignment budget of the constraints
# (ctl_alignment in the clocks' SDC, or FLAT_CTL_ALIGNMENT_PS), early and
# late: the control clock's source latency takes the offset, and the
# inter-clock uncertainty that stands for it in the SDC is removed, so that
# the paths between the two clocks are timed with the offset itself and the
# requirements' uncertainties
proc crossing_slack {from to side} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        error "flat timing: no path from $from to $to ($side)"
    }
    set slack [get_property [lindex $ends 0] slack]
    if {![string is double -strict $slack]} {
        error "flat timing: no slack from $from to $to ($side): '$slack'"
    }
    return [format %.2f $slack]
}

if {[llength [get_clocks -quiet ctl_clk]]} {
    if {[info exists ::env(FLAT_CTL_ALIGNMENT_PS)]} {
        set alignment $::env(FLAT_CTL_ALIGNMENT_PS)
    } else {
        set channel [open [file join constraints bin_writer clocks.sdc]]
        set text [read $channel]
        close $channel
        if {![regexp {\n\s*set ctl_alignment (\d+)\s*\n} $text -> alignment]} {
            error "flat timing: the clocks' SDC gives no ctl_alignment"
        }
    }
    foreach pair {{core_clk ctl_clk} {ctl_clk core_clk}} {
        unset_clock_uncertainty -from [get_clocks [lindex $pair 0]] -to [get_clocks [lindex $pair 1]] -setup -hold
    }
    foreach offset [list $alignment -$alignment] {
        set_clock_latency -source $offset [get_clocks ctl_clk]
        foreach pair {{core_clk ctl_clk} {ctl_clk core_clk}} {
            lassign $pair from to
            foreach side {max min} name {setup hold} {
                set slack [crossing_slack $from $to $side]
                lappend summary "alignment_ps $offset ${name}_slack_ps $from $to $slack"
                if {$slack < 0} {
                    lappend failures "$name slack $slack ps from $from to $to with ctl_clk at $offset ps"
                }
            }
            report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay min_max \
                > $reports/$tag.alignment_${offset}_${from}.txt
        }
    }
}

if {$parasitics ne "extracted"} {
    lappend summary "note: parasitics are an estimate from placement, so the figures are estimates"
}
lappend summary "result [expr {[llength $failures] ? "FAIL [join $failures {, }]" : "PASS"}]"
set channel [open $reports/$tag.summary.txt w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
if {[llength $failures]} {
    exit 1
}
