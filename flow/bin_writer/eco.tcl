source [file join [file dirname [info script]] setup.tcl]

load_stage 5_route
router_settings
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock M5-M7
foreach corner [lmap scene [sta::scenes] {$scene name}] {
    read_spef -corner $corner $results/5_route.spef
}

# slew on the extracted wires
# The estimates of global routing read the slew of the long links over the
# slices and of the scan_en tree up to a fifth below the extraction, and the
# setup repair had sized those drivers down for area, so they are repaired
# once more on the routed layout.
set block [ord::get_db_block]
proc cell_masters {} {
    set masters {}
    foreach inst [$::block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}
set masters [cell_masters]
remove_fillers
global_route -start_incremental

# the wires over the slices take no new buffers, so a repeater whose wire
# misses the slew limit drives it with the strongest buffer instead
# The limit is taken 40 ps lower here: repeaters that passed narrowly missed
# once the hold buffers ahead of them slowed their inputs (346 and 325 ps
# against 320).
proc upsize_link_repeaters {limit} {
    set_max_transition $limit [current_design]
    with_output_to_variable findings {report_check_types -max_slew -violators}
    set_max_transition 320 [current_design]
    set stronger [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set upsized 0
    foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $findings] {
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {$net eq ""} {
            continue
        }
        set driver [[$::block findNet [get_full_name $net]] getFirstOutput]
        if {$driver eq "NULL" || ![string match link_repeater* [[$driver getInst] getName]]} {
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ne [$stronger getName]} {
            $inst swapMaster $stronger
            incr upsized
        }
    }
    puts "eco: $upsized repeaters upsized"
}
upsize_link_repeaters 280
unset_case_analysis [get_ports {scan_en test_mode clk_test}]

# hold on the extracted wires, with scan_en free so that the shift paths
# count too; the routed tree moved a few ends of the reset and drain links
# under 0 at SS, which the estimates of global routing had passed
# Slew is repaired after hold, since hold buffers on the long drain links
# left up to 62 pins over the slew limit, and with a wide margin, since
# the repair's own buffers are sized on estimated wires.
set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $delay_cells
# The margin covers the gap between this stage's extraction and the
# sign-off's: on the layout with the links on M6 and M7 the sign-off read
# hold at +0.53 ps at FF where this stage read +7.8 ps with a margin of 3.
repair_timing -hold -hold_margin 10

# one delay cell ahead of each slice's scan inputs
# Flat timing across the hierarchy read hold at the first flop of two slice
# chains about 4 ps worse than the slice's timing view gives at its scan_in
# pins (-0.77 ps at FF in shift). These nets carry the shift path alone, with
# over 3 ns of setup slack.
foreach slice [get_cells u_slice*] {
    set slice_inst [$block findInst [get_full_name $slice]]
    foreach iterm [$slice_inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![string match {scan_in*} $pin_name]} {
            continue
        }
        lassign [$iterm getAvgXY] - x y
        # a link to a far slice stays held; only its last short piece is new
        set net [$iterm getNet]
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins [$slice_inst getName]/$pin_name] \
            -location [list [expr {[ord::dbu_to_microns $x] - 2.0}] [ord::dbu_to_microns $y]] \
            -buffer_name scan_entry -net_name scan_entry_net
        $net setDoNotTouch $held
    }
}

# hold at the ends that the top's input ports and the control clock reach
# The port budgets count from the mean clock arrival at the registers. Flat
# timing across the hierarchy takes that mean over the slices' registers as
# well, which come earlier than the strip's, and it times the trunk with the
# slices' own clock trees in place of their views. It read hold at
# prim_valid to u_prim_input.prims[4] and at u_ctl_regs.heap_chunks[14] to
# u_chunk_alloc.limit[14] 16 to 27 ps below this stage's figure (-6.0 ps
# in shift mode where this stage read +10.4 ps, and -4.3 ps where it read
# +22.6 ps, with the core clock at the strip 25.6 ps later at FF than here).
# Each such end under 40 ps of hold here, with at least 100 ps of setup at
# SS, gets one delay cell ahead of it.
proc flat_hold_ends {} {
    set ends {}
    set ports [get_ports {prim_* ctl_*}]
    foreach {from to} [list $ports core_clk $ports ctl_clk [get_clocks ctl_clk] core_clk] {
        with_output_to_variable text {report_checks -path_delay min -from $from -to [get_clocks $to] \
            -group_path_count 2000 -endpoint_path_count 1 -format end}
        foreach {- pin slack} [regexp -all -inline -line {^(\S+/D) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+(-?[0-9.]+) } $text] {
            if {$slack < 40.0 && ![dict exists $ends $pin]} {
                dict set ends $pin $slack
            }
        }
    }
    return $ends
}
set padded 0
dict for {pin slack} [flat_hold_ends] {
    with_output_to_variable text {report_checks -path_delay max -to [get_pins $pin] -format end}
    if {![regexp -line {^\S+ \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+(-?[0-9.]+) } $text -> setup] || $setup < 100.0} {
        continue
    }
    lassign [[$block findITerm $pin] getAvgXY] - x y
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name flat_hold -net_name flat_hold_net
    incr padded
}
puts "eco: $padded ends behind the input ports and the control clock padded for flat timing"
set_dont_use $delay_cells
repair_design -slew_margin 20
# The slew repair sizes for slew alone: on the layout whose links climb on
# M7 it put an INVx1 and a BUFx2 where an INVx3 drove the long wire to
# axi_wstrb[8] and [9], and setup there fell from +97 to +18 ps. Cells are
# sized back, with no buffers added or removed, up to the 40 ps that the
# routed layout held before this round.
size_for_setup 40
read_constraints $::env(SDC_FILE)
detailed_placement

# the wires of every net at a changed or new cell are routed again
proc route_changes {masters} {
    set changed 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "eco: $changed cells changed or added"
    hold_links_high
    global_route -end_incremental
    release_links
    detailed_route -output_drc $::reports/5_3_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

    filler_placement [platform_fillers]
    global_connect
    check_placement_legal $::reports/5_3_eco.placement.txt
    check_supplies VDD VSS $::reports/5_3_eco.grid
    save_stage 5_3_eco

    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::results/5_3_eco.spef
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
        read_spef -corner $corner $::results/5_3_eco.spef
    }
    with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -violators}
    return $electrical
}

set electrical [route_changes $masters]

# a link that the incremental route led round the congestion left over by
# global routing can miss the slew limit on its new wire (a far drain link
# reached 413 ps behind a BUFx4f), and so can a net in the strip (326 ps at
# a collector); link repeaters are upsized, other drivers repaired, and the
# touched nets routed once more
# A hold miss on the new wires gets the same second round: on the layout
# with the pins kept clear of the clock's entry, ctl_rready to ctl_rvalid
# ended at -1.37 ps at FF after the first.
proc hold_missed {} {
    with_output_to_variable text {report_worst_slack -min -digits 3}
    if {![regexp {worst slack min (-?[0-9.]+)} $text -> slack]} {
        error "eco: no hold slack in: $text"
    }
    return [expr {$slack < 0.0}]
}
set hold_round [hold_missed]
if {[string match *VIOLATED* $electrical] || $hold_round} {
    puts "eco: slew, capacitance or hold misses after routing, a second round"
    set masters [cell_masters]
    remove_fillers
    global_route -start_incremental
    if {$hold_round} {
        unset_case_analysis [get_ports {scan_en test_mode clk_test}]
        unset_dont_use $delay_cells
        repair_timing -hold -hold_margin 10
        set_dont_use $delay_cells
        read_constraints $::env(SDC_FILE)
    }
    upsize_link_repeaters 320
    repair_design -slew_margin 20
    detailed_placement
    set electrical [route_changes $masters]
}

report_stage_timing 5_3_eco
report_stage_design 5_3_eco
set channel [open $reports/5_3_eco.electrical.txt w]
puts -nonewline $channel $electrical
close $channel
if {[string match *VIOLATED* $electrical]} {
    error "eco: slew or capacitance misses remain (see $reports/5_3_eco.electrical.txt)"
}
