source [file join [file dirname [info script]] setup.tcl]

load_stage 2_floorplan
router_settings
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers

# the long links run on the kept M6 tracks over the slices and on M7 in the
# channels, so their wires are estimated on those layers
set_wire_rc -signal -layers {M6 M7}
set_wire_rc -clock -layers {M6 M7}

# a first placement, then the top's two chains follow the flops
set density 0.6
global_placement -skip_io -density $density
scan_stitch_chains {scan_in[%d]} {scan_out[%d]} 2 4.0 32
save_stage 3_1_scan

# repeaters of the links to the far slices, one in each channel that a link
# passes, at the height of its slice pin
# Left to the repair, these buffers stood where the wires' branch points fell
# over the slices and were legalized into the margins, so the links zigzagged
# between the channels and the margins, missed setup by up to 330 ps and
# crowded the north margin. The repeaters are fixed while the rest is placed
# again, and the wires between them, which cross the slices, are kept from
# further buffers; the repair sizes the repeaters.
set block [ord::get_db_block]
set slices [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "bin_slice" ? $inst : [continue]}}]
foreach slice $slices {
    regexp {^u_slice([0-7])$} [$slice getName] -> index
    dict set slice_place [$slice getName] [list [expr {$index % 4}] [expr {$index / 4}]]
    set column_west([expr {$index % 4}]) [ord::dbu_to_microns [[$slice getBBox] xMin]]
    set row_south([expr {$index / 4}]) [ord::dbu_to_microns [[$slice getBBox] yMin]]
    set row_north([expr {$index / 4}]) [ord::dbu_to_microns [[$slice getBBox] yMax]]
}
set channel [expr {$column_west(1) - $column_west(0) - [ord::dbu_to_microns [[[lindex $slices 0] getMaster] getWidth]]}]

proc add_repeater {column y loads} {
    set name link_repeater
    set x [expr {$::column_west($column) - $::channel / 2}]
    set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $loads] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net]
    set name [get_full_name $buffer]
    lappend ::link_repeaters $name
    return $name
}

# mean height of the strip's loads in the first placement, within the rows'
# span and at most 100 um from the pin's height
# While the links could take M2 to M5 in the channels, those that changed
# height by 100 um or more missed the slew limit at the next repeater by up
# to 127 ps after routing, with the strongest buffer driving them, so the
# bound was 50 um. Held to M6 and M7 at global route, a link changes height
# on M7 over the slices. Global route then left 3 overflows with a bound of
# 50 um, none with 100 um, and 2 unbounded, where the routed repair stopped
# on slew misses (runs/top_global_route.rst).
proc load_height {iterms default} {
    set heights {}
    foreach iterm $iterms {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            lassign [$iterm getAvgXY] - - y
            lappend heights [ord::dbu_to_microns $y]
        }
    }
    if {![llength $heights]} {
        return $default
    }
    set y [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
    set y [expr {min(max($y, $default - 100.0), $default + 100.0)}]
    return [expr {min(max($y, $::row_south(0)), $::row_north(1))}]
}

proc output_net {name} {
    return [[[$::block findInst $name] findITerm Y] getNet]
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

set link_repeaters {}
set crossing_nets {}
set seen {}
foreach slice $slices {
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set slice_pins {}
        set rows {}
        set driver {}
        set tied 0
        foreach other [$net getITerms] {
            set name [[$other getInst] getName]
            if {[dict exists $slice_place $name]} {
                lassign [dict get $slice_place $name] column row
                lappend slice_pins [list $other $column]
                lappend rows $row
                if {[$other isOutputSignal]} {
                    set driver [list $other $column]
                }
            } elseif {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
                set tied 1
            } elseif {[string match link_repeater* $name]} {
                # a wire of a chain built from another slice's pin
                set tied 1
            }
        }
        if {$tied || [llength [lsort -unique $rows]] != 1} {
            continue
        }
        lassign [[lindex $slice_pins 0 0] getAvgXY] - - y
        set y [ord::dbu_to_microns $y]
        if {$driver eq {}} {
            # top to slices: from the channel beside the strip on, the last
            # repeater feeds the last two columns
            set last [tcl::mathfunc::max {*}[lmap pin $slice_pins {lindex $pin 1}]]
            if {$last < 2} {
                continue
            }
            set next {}
            for {set column [expr {$last - 1}]} {$column >= 0} {incr column -1} {
                set loads [lmap pin $slice_pins {expr {[lindex $pin 1] == $column ? [pin_name [lindex $pin 0]] : [continue]}}]
                if {$next eq {}} {
                    lappend loads {*}[lmap pin $slice_pins {expr {[lindex $pin 1] > $column ? [pin_name [lindex $pin 0]] : [continue]}}]
                } else {
                    lappend loads $next/A
                }
                set repeater [add_repeater $column $y $loads]
                lappend crossing_nets [output_net $repeater]
                set next $repeater
            }
        } elseif {[lindex $driver 1] >= 1 && [$net getBTerms] eq {}} {
            # slice to top: a repeater beside the pin and in each channel west
            # of it; the last wire into the strip stays free for hold repair
            # The repeater in the first channel stands at the height of the
            # collectors it feeds rather than at the pin's. At the pin's height
            # the south row's drain data came down that channel, from the row
            # channel or the kept M6 bands, and went up again to collectors
            # north of the row channel, twice through the band south of it.
            set inputs [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
            set loads [lmap other $inputs {pin_name $other}]
            set strip_y [load_height $inputs $y]
            for {set column 0} {$column <= [lindex $driver 1]} {incr column} {
                set repeater [add_repeater $column [expr {$column == 0 ? $strip_y : $y}] $loads]
                if {$column > 0} {
                    lappend crossing_nets [output_net $repeater]
                }
                set loads [list $repeater/A]
            }
            lappend crossing_nets $net
        }
    }
}
foreach net $crossing_nets {
    set_dont_touch [get_nets [$net getName]]
}
puts "links: [llength $link_repeaters] repeaters in the channels, [llength $crossing_nets] wires over the slices kept"
detailed_placement
foreach name $link_repeaters {
    [$block findInst $name] setPlacementStatus FIRM
}

# timing-driven placement from scratch around the repeaters, repair, legal
# places
global_placement -timing_driven -density $density
foreach name $link_repeaters {
    [$block findInst $name] setPlacementStatus PLACED
}

# a buffer at every port, and trees for scan_en and test_mode: the case
# analysis that holds these two in functional mode is lifted meanwhile,
# since the repair leaves the nets of such ports unbuffered
unset_case_analysis [get_ports {scan_en test_mode clk_test}]
buffer_ports
estimate_parasitics -placement
repair_design
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# the links from the far slices are long enough that buffers for slew
# alone leave them slow, so they are sized for timing here; the channel
# repeaters stay
repair_timing -setup -skip_buffer_removal
detailed_placement
global_connect
estimate_parasitics -placement
report_stage_timing 3_place
report_stage_design 3_place

check_top_constraints $reports/3_place.check_setup.txt
check_macros R0
check_placement_legal $reports/3_place.placement.txt
check_supplies VDD VSS $reports/3_place.grid

save_stage 3_place
