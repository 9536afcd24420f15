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
    report_checks -path_delay max -group_path_count 20 -format end >> $file
    report_checks -path_delay max -group_path_count 20 -format short >> $file
    report_checks -path_delay max -fields {slew capacitance fanout} >> $file
    report_checks -path_delay min >> $file
}

proc report_stage_design {name} {
    report_design_area > $::reports/$name.area.txt
    report_cell_usage > $::reports/$name.cells.txt
}
