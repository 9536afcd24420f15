source [file join [file dirname [info script]] setup.tcl]

load_stage 3_place
router_settings
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers
set_wire_rc -signal -layers {M6 M7}
set_wire_rc -clock -layers {M6 M7}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "bin_slice" ? $inst : [continue]}}]]
set core_root [[[lindex $slices 0] findITerm clk] getNet]
set ctl_root [[[$block findBTerm clk_ctl] getNet] getITerms]
set ctl_root [[[[lindex $ctl_root 0] getInst] findITerm Y] getNet]

# strip tree
# The slices leave the core root while the stock tree is built for the
# strip, so that they get the trunk of their own below and the gated branches
# of the strip stay balanced against the free ones.
foreach slice $slices {
    [$slice findITerm clk] disconnect
}
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $tree_buffers -max_skew 30

# trunk along the channel between the rows: a root beside the strip drives
# a buffer midway between the columns, which feeds the four taps at once; each
# tap, west of its column, feeds the column's two slices
# A chain of one repeater a column took 50 ps a column and left the near
# taps to wait for the far one, so the taps now sit at one depth.
proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc place_clock_buffer {master name x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc join_net {name pins} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    foreach pin $pins {
        $pin connect $net
    }
    return $net
}

set pin_box [[$block findBTerm clk_core] getBBox]
set trunk_y [expr {[microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] - 0.135}]
set first_slice [lindex $slices 0]
set channel [microns [expr {[[[lindex $slices 1] getBBox] xMin] - [[$first_slice getBBox] xMax]}]]
set columns [expr {[llength $slices] / 2}]

set tap_xs {}
for {set column 0} {$column < $columns} {incr column} {
    lappend tap_xs [expr {[microns [[[lindex $slices $column] getBBox] xMin]] - $channel / 2 - 1.0}]
}
set middle_x [expr {([lindex $tap_xs 0] + [lindex $tap_xs end]) / 2}]

set trunk_root [place_clock_buffer BUFx24_ASAP7_75t_L clock_trunk_root \
    [expr {[microns [[$first_slice getBBox] xMin]] - $channel - 3.0}] $trunk_y]
[$trunk_root findITerm A] connect $core_root
set trunk_middle [place_clock_buffer BUFx24_ASAP7_75t_L clock_trunk_middle $middle_x $trunk_y]
join_net clock_trunk [list [$trunk_root findITerm Y] [$trunk_middle findITerm A]]

set taps {}
for {set column 0} {$column < $columns} {incr column} {
    lappend taps [place_clock_buffer BUFx24_ASAP7_75t_L clock_tap_$column [lindex $tap_xs $column] [expr {$trunk_y + 0.27}]]
}
join_net clock_trunk_taps [concat [list [$trunk_middle findITerm Y]] [lmap tap $taps {$tap findITerm A}]]
for {set column 0} {$column < $columns} {incr column} {
    join_net clock_tap_net_$column [list [[lindex $taps $column] findITerm Y] \
        [[lindex $slices $column] findITerm clk] [[lindex $slices [expr {$column + $columns}]] findITerm clk]]
}

# the strip's tree hangs on the first tap, so that its registers share the
# trunk with the slices and the timer's pessimism on the links counts only
# below the taps
set strip_loads [lmap iterm [$core_root getITerms] {expr {[$iterm isInputSignal] && [$iterm getInst] ne $trunk_root ? $iterm : [continue]}}]
set first_tap [[[lindex $taps 0] findITerm Y] getNet]
foreach iterm $strip_loads {
    $iterm disconnect
    $iterm connect $first_tap
}
global_connect
detailed_placement

# the top's chains again, now in the order of the tree's leaves
# Stitched by place alone, a chain hopped between the branches of the
# clock gates, and the shift paths, which have no logic, took 5,900 hold
# buffers at FF; with each leaf's flops in a row the chain crosses a branch
# only between leaves. The first and the last flop of a chain keep their
# places at the ports.
proc chain_source {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            return $inst
        }
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
        if {[llength $inputs] != 1} {
            error "scan: a chain passes [$inst getName] ([[$inst getMaster] getName])"
        }
        set net [[lindex $inputs 0] getNet]
    }
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc place_of {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

foreach chain {32 33} {
    set flops {}
    set flop [chain_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    while {$flop ne ""} {
        set flops [linsert $flops 0 $flop]
        set flop [chain_source [[$flop findITerm SI] getNet]]
    }
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set leaves {}
    foreach flop [lrange $flops 1 end-1] {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set groups {}
    dict for {leaf members} $leaves {
        set points [lmap member $members {place_of $member}]
        set x [mean [lmap point $points {lindex $point 0}]]
        set y [mean [lmap point $points {lindex $point 1}]]
        lappend groups [list [lmap member $members {concat [list $member] [place_of $member]}] $x $y]
    }
    set order [list $first]
    foreach group [serpentine $groups 4.0] {
        foreach member [serpentine [lindex $group 0] 1.0] {
            lappend order [lindex $member 0]
        }
    }
    lappend order $last
    set old_nets {}
    set previous [[$first findITerm QN] getNet]
    foreach flop [lrange $order 1 end] {
        set input [$flop findITerm SI]
        lappend old_nets [[$input getNet] getName]
        $input disconnect
        $input connect $previous
        set output [$flop findITerm QN]
        set previous [net_of $output]
        if {$previous eq ""} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
            $output connect $previous
        }
    }
    foreach name [lsort -unique $old_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            remove_dead_driver $net
        }
    }
    puts "scan: chain $chain of [llength $order] flops over [dict size $leaves] leaves"
}

# balance
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

set balance_scene [[lindex [sta::scenes] 0] name]

proc rise_arrival {pin {scene ""}} {
    if {$scene eq ""} {
        set scene $::balance_scene
    }
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "clock: no rising arrival at $pin"
    }
    return $late
}

# the slices' own tree delay, as their timing view gives it
proc slice_latency {corner} {
    set file [regsub {_SS\.lib$} $::env(SLICE_LIB) _$corner.lib]
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)} $text clock_pin]} {
        error "clock: no clk pin in $file"
    }
    set start [string first max_clock_tree_path $text [lindex $clock_pin 1]]
    if {$start < 0 || ![regexp {values\s*\(\s*"([-0-9.eE]+)} [string range $text $start [expr {$start + 400}]] -> latency]} {
        error "clock: no max_clock_tree_path on the slice's clk pin in $file"
    }
    return $latency
}

proc register_arrivals {clock {scene ""}} {
    set arrivals {}
    foreach pin [get_pins -quiet [all_registers -clock $clock -edge_triggered -clock_pins]] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "bin_slice"} {
            continue
        }
        lappend arrivals [rise_arrival [get_full_name $pin] $scene]
    }
    return $arrivals
}

proc tap_arrivals {scene internal} {
    set arrivals {}
    foreach slice $::slices {
        lappend arrivals [expr {[rise_arrival [$slice getName]/clk $scene] + $internal}]
    }
    return $arrivals
}

# one buffer more ahead of the given load pins, beside the first of them
proc delay_loads {name pins} {
    set first [lindex $pins 0]
    lassign [$first getAvgXY] found x y
    if {!$found} {
        set box [[$first getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    }
    set names [lmap pin $pins {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]
    set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $names] \
        -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net]
    detailed_placement
    estimate_parasitics -placement
    return [$::block findInst [get_full_name $buffer]]
}

set tolerance 10.0

# taps: the near columns wait for the far ones, by the later slice of each
for {set round 0} {$round < 12} {incr round} {
    set arrivals {}
    for {set column 0} {$column < $columns} {incr column} {
        lappend arrivals [tcl::mathfunc::max [rise_arrival [[lindex $slices $column] getName]/clk] \
            [rise_arrival [[lindex $slices [expr {$column + $columns}]] getName]/clk]]
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set moved 0
    for {set column 0} {$column < $columns} {incr column} {
        if {$latest - [lindex $arrivals $column] > $tolerance} {
            delay_loads clock_tap_delay [list [[lindex $taps $column] findITerm A]]
            incr moved
        }
    }
    puts [format "clock: tap arrivals %s ps" [join [lmap a $arrivals {format %.1f $a}] { }]]
    if {!$moved} {
        break
    }
}

# slices: each early slice waits by a buffer beside its own clock pin
# A buffer shared by the two slices of a column stood at the first one's pin
# and reached the other over the channel between the rows, which made the
# north row 60 ps later than the south row.
proc slice_arrivals {} {
    return [lmap slice $::slices {rise_arrival [$slice getName]/clk}]
}

for {set round 0} {$round < 12} {incr round} {
    set arrivals [slice_arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set moved 0
    foreach slice $slices arrival $arrivals {
        if {$latest - $arrival > $tolerance} {
            delay_loads clock_slice_delay [list [$slice findITerm clk]]
            incr moved
        }
    }
    puts [format "clock: slice arrivals %s ps" [join [lmap a $arrivals {format %.1f $a}] { }]]
    if {!$moved} {
        break
    }
}

# strip against slices: the earlier side waits, one buffer at a time
# The strip waits only while one buffer more leaves it no later than the
# slices. Flat timing across the hierarchy reads the top's port paths against
# the whole block's mean clock arrival, which the slices' registers set, and
# its skew from the slices' earliest registers to the strip's latest: a third
# buffer that put the strip 4.7 ps after the slices (11.6 ps before them
# with two) ended in 101.3 ps of skew at SS and -8.5 ps of hold at FF at the
# primitive inputs there.
set slice_internal [slice_latency $balance_scene]
set strip_step 0.0
for {set round 0} {$round < 40} {incr round} {
    set strip [mean [register_arrivals core_clk]]
    set sliced [mean [tap_arrivals $balance_scene $slice_internal]]
    puts [format "clock: core strip %.1f ps, slices %.1f ps with %.1f inside" $strip $sliced $slice_internal]
    if {abs($strip - $sliced) <= $tolerance} {
        break
    }
    if {$strip < $sliced} {
        if {$strip_step > 0.0 && $sliced - $strip < $strip_step} {
            puts [format "clock: the strip stays %.1f ps before the slices; a buffer adds %.1f ps" \
                [expr {$sliced - $strip}] $strip_step]
            break
        }
        set buffer [delay_loads clock_strip_delay $strip_loads]
        set strip_loads [list [$buffer findITerm A]]
        set strip_step [expr {[mean [register_arrivals core_clk]] - $strip}]
    } else {
        foreach slice $slices {
            delay_loads clock_slice_delay [list [$slice findITerm clk]]
        }
    }
}

# control tree against the core tree
set ctl_loads [lmap iterm [$ctl_root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
for {set round 0} {$round < 40} {incr round} {
    set control [mean [register_arrivals ctl_clk]]
    set core [mean [register_arrivals core_clk]]
    puts [format "clock: control %.1f ps, core strip %.1f ps" $control $core]
    if {$core - $control <= $tolerance} {
        break
    }
    set buffer [delay_loads clock_ctl_delay $ctl_loads]
    set ctl_loads [list [$buffer findITerm A]]
}

# port budgets follow the built tree, then setup and hold are repaired; the
# setup repair keeps the buffers at the ports, as the other stages do, since
# sign-off wants one between each port and its logic (it took the one of
# axi_wready away on the layout of revision 2.1)
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal
report_checks -path_delay min -group_path_count 5000 -format end > $reports/4_cts.hold_before.txt
report_checks -path_delay min -format full_clock_expanded >> $reports/4_cts.hold_before.txt
# the delay cells are barred for their weak drive, but a hold buffer wants
# exactly that, and they take a fraction of the buffers otherwise needed
set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $delay_cells
# no margin here: most of the drain links meet hold at FF by under 5 ps, and
# a margin padded each of their four registers with its own delay cells
repair_timing -hold -hold_margin 0
set_dont_use $delay_cells
detailed_placement
global_connect
estimate_parasitics -placement

report_clock_skew -include_internal_latency > $reports/4_cts.skew.txt
report_clock_spread core_clk $reports/4_cts.core_spread.txt
report_clock_spread ctl_clk $reports/4_cts.ctl_spread.txt
report_stage_timing 4_cts
report_stage_design 4_cts
check_top_constraints $reports/4_cts.check_setup.txt
check_placement_legal $reports/4_cts.placement.txt
check_supplies VDD VSS $reports/4_cts.grid

save_stage 4_cts
