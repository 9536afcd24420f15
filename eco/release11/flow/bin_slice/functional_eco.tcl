source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/tree.tcl
source $::env(PNR_SETTINGS)

read_db $::env(FROZEN_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer M5
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

# cells and cell kinds of the frozen layout
proc cell_kinds {block} {
    set kinds [dict create]
    foreach inst [$block getInsts] {
        dict set kinds [$inst getName] [[$inst getMaster] getName]
    }
    return $kinds
}

# only cells that are new or of another kind than in the frozen layout move;
# the others are locked for the legalization and get their own status back
proc place_changed {block frozen} {
    set moved 0
    set statuses {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $frozen $name] && [dict get $frozen $name] eq [[$inst getMaster] getName]} {
            lappend statuses $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        } else {
            incr moved
        }
    }
    detailed_placement
    foreach {inst status} $statuses {
        $inst setPlacementStatus $status
    }
    return $moved
}

set frozen [cell_kinds $block]

# the new logic
remove_fillers
global_route -start_incremental
take_netlist $::env(ECO_NETLIST)
set placed [place_changed $block $frozen]
global_route -end_incremental -congestion_report_file $reports/6_eco_edit.congestion.rpt
puts "eco: $placed cells placed with the others locked"

# routing of the changed nets, then timing on extracted wires
filler_placement [platform_fillers]
global_connect
detailed_route -output_drc $reports/6_eco_route.drc.rpt -droute_end_iter 64 -verbose 1
extract_parasitics -ext_model_file $rules -for_timing
report_stage_timing 6_eco_before_repair

# repair of setup, hold and slew on the extracted wires; the new gates stand
# where the edit put them and missed setup by up to 113 ps before this round,
# and the setup margin covers the gap to the sign-off's extraction
set hold_margin 8
set setup_margin 20
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
# hold is repaired only where the edit brought an end under the margin,
# since the repair also pads every end that meets hold narrowly (443 hold
# buffers on an edit that left no end under it)
with_output_to_variable hold_text {report_worst_slack -min -digits 3}
if {![regexp {worst slack min (-?[0-9.]+)} $hold_text -> hold_worst]} {
    error "eco: no hold slack in: $hold_text"
}
if {$hold_worst < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}
# scan inputs that the edit left nearer their hold limit than the frozen
# slice's worst end (11.6 ps at FF here) get one delay cell each: the first
# edit left u_lane3.write_word[0]/SI at 8.7 ps, 7.5 ps at sign-off, and flat
# timing reads hold inside a slice 4 to 6 ps lower than the slice alone
set delay_cell HB1xp67_ASAP7_75t_R
set scan_hold_margin 11.0
unset_dont_use $delay_cell
with_output_to_variable text {report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 \
    -format end -slack_max $scan_hold_margin}
set padded 0
foreach {- pin slack} [regexp -all -inline -line {^(\S+/SI) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+(-?[0-9.]+) } $text] {
    lassign [[$block findITerm $pin] getAvgXY] - x y
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name scan_hold -net_name scan_hold_net
    incr padded
}
set_dont_use $delay_cell
puts "eco: $padded scan inputs padded for hold"

place_changed $block $frozen
global_route -end_incremental -congestion_report_file $reports/6_eco_repair.congestion.rpt
filler_placement [platform_fillers]
global_connect
detailed_route -output_drc $reports/6_eco_repair.drc.rpt -droute_end_iter 64 -verbose 1
detailed_route -check_only -output_drc $reports/6_eco.drc_check.rpt
set channel [open $reports/6_eco.drc_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set faults [check_wiring]
puts "eco: $violations router violations, $faults wiring faults"

# what changed against the frozen layout, fill aside
proc without_fill {kinds} {
    return [dict filter $kinds script {name kind} {expr {![string match FILLER* $kind] && ![string match DECAP* $kind]}}]
}
set before [without_fill $frozen]
set after [without_fill [cell_kinds $block]]
set added [llength [lmap name [dict keys $after] {if {[dict exists $before $name]} continue; set name}]]
set removed [llength [lmap name [dict keys $before] {if {[dict exists $after $name]} continue; set name}]]
set resized [llength [lmap name [dict keys $after] {
    if {![dict exists $before $name] || [dict get $before $name] eq [dict get $after $name]} continue
    set name
}]]
set summary "eco: $added cells added, $removed removed, $resized resized, of [dict size $before] without fill"
puts $summary
set channel [open $reports/6_eco_changes.txt w]
puts $channel $summary
close $channel

set_case_analysis 0 [get_ports scan_en]
check_placement_legal $reports/6_final.placement.txt
check_supplies VDD VSS $reports/6_final.grid
report_stage_design 6_final
save_stage 6_final
if {$violations || $faults} {
    error "eco: $violations violations and $faults wiring faults remain (see $reports/6_eco.drc_check.rpt)"
}

# timing on extracted wires at both corners
extract_parasitics -ext_model_file $rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_stage_timing 6_final
set loop_registers [get_cells {u_lane*.write_state*}]
report_checks -path_delay max -from $loop_registers -to $loop_registers -format full_clock_expanded \
    > $reports/6_final.loop.txt
report_clock_spread core_clk $reports/6_final.clock.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final.electrical.txt
