# database, DEF and netlist of a finished stage
proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
    write_verilog $::results/$name.v
}

proc load_stage {name} {
    read_db $::results/$name.odb
}

proc report_stage_timing {name} {
    set file $::reports/$name.timing.txt
    report_wns > $file
    report_tns >> $file
    report_worst_slack -min >> $file
    if {[llength [sta::scenes]] > 1} {
        set channel [open $file a]
        puts $channel [scene_slack_summary]
        close $channel
    }
    report_checks -path_delay max -group_path_count 20 -format end >> $file
    report_checks -path_delay max -group_path_count 20 -format short >> $file
    report_checks -path_delay max -fields {slew capacitance fanout} >> $file
    report_checks -path_delay min >> $file
}

proc report_stage_design {name} {
    report_design_area > $::reports/$name.area.txt
    report_cell_usage > $::reports/$name.cells.txt
}

# worst slack, total negative slack and failing ends of setup and hold in
# each scene, one line each
proc scene_slack_summary {} {
    set lines {}
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        foreach {check option} {setup -max_delay hold -min_delay} {
            with_output_to_variable worst [list report_check_types -scenes $scene $option -digits 2]
            with_output_to_variable failing [list report_check_types -scenes $scene $option -violators -digits 2]
            set slacks [regexp -all -inline -line {\S+\s+(-?[0-9.]+)\s*(?:\(VIOLATED\))?$} $worst]
            set worst_slack [expr {[llength $slacks] ? [tcl::mathfunc::min {*}[lmap {- slack} $slacks {set slack}]] : "none"}]
            set total 0.0
            set count 0
            foreach {- slack} [regexp -all -inline -line {\S+\s+(-[0-9.]+)\s*(?:\(VIOLATED\))?$} $failing] {
                set total [expr {$total + $slack}]
                incr count
            }
            lappend lines [format "scene %s %s worst %s tns %.2f failing %d" $scene $check $worst_slack $total $count]
        }
    }
    return [join $lines \n]
}
