# macros placed and fixed, inside the core, on the manufacturing grid, in the
# expected orientation and apart from each other
proc check_macros {orientation} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ne $orientation} {
            lappend faults "$name is turned [$inst getOrient], not $orientation"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid at $x $y"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] == 0} {
        lappend faults "the design has no macro"
    }
    if {[llength $faults]} {
        error "macro placement:\n[join $faults \n]"
    }
    puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# every supply pin on a net of its kind, and each supply net one connected grid
proc check_supplies {power ground report_prefix} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {$net eq "NULL"} {
                lappend faults "$pin is on no net"
            } elseif {[$net getSigType] ne $type} {
                lappend faults "$pin ($type) is on [$net getName] ([$net getSigType])"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] supply pins unconnected:\n[join [lrange $faults 0 20] \n]"
    }
    foreach net [list $power $ground] {
        check_power_grid -net $net -error_file ${report_prefix}_$net.rpt
    }
    puts "supplies: every supply pin connected, $power and $ground grids whole"
}

proc check_placement_legal {report} {
    check_placement -verbose -report_file_name $report
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} {
            error "placement: [$inst getName] is not placed"
        }
    }
}
