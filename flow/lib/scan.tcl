# scan flop for a plain flop of the same drive and threshold, or ""
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
        return SDF${edge}x${drive}_$suffix
    }
    return ""
}

proc is_register_master {master_name} {
    return [regexp {^(DFF|SDF|DHL|DLL)} $master_name]
}

proc net_of {iterm_or_bterm} {
    set net [$iterm_or_bterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: the design has no port $name"
    }
    set net [net_of $bterm]
    if {$net eq ""} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# area that the flops gain as scan flops, in square microns
proc scan_area_growth {} {
    set db [ord::get_db]
    set growth 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set scan [$db findMaster $twin]
            set growth [expr {$growth + ([$scan getWidth] - [$master getWidth]) * [$master getHeight]}]
        }
    }
    return [expr {$growth / pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
}

# each flop is rebuilt under its own name as its scan twin, so registers keep
# pairing with the source; SE joins the scan enable and SI stays open until
# the chains are stitched
proc scan_replace_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net $enable_port]
    set replaced 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![is_register_master $master_name] || [string match SDF* $master_name]} {
            continue
        }
        set twin [scan_twin $master_name]
        if {$twin eq ""} {
            error "scan: [$inst getName] is a $master_name, which has no scan twin"
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [net_of $iterm]
            if {$net ne "" && ![$iterm isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        incr replaced
    }
    puts "scan: $replaced flops replaced by scan flops"
    return $replaced
}

# serpentine order through equal shares of a row of flops: strips of about
# strip_height run east and west in turn, so an even count ends in the west
proc serpentine {flops strip_height} {
    set count [llength $flops]
    if {$count == 0} {
        return {}
    }
    set by_y [lsort -real -index 2 $flops]
    set span [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
    set strips [expr {max(2, 2 * int(round($span / (2.0 * $strip_height))))}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $count / $strips}]
        set last [expr {($strip + 1) * $count / $strips - 1}]
        set members [lsort -real -index 1 [lrange $by_y $first $last]]
        if {$strip % 2} {
            set members [lreverse $members]
        }
        lappend order {*}$members
    }
    return $order
}

# chains by location: flops split into horizontal bands of equal count, one
# per chain, matched to the chains' ports from south to north; falling-edge
# flops lead their chain so that no bit is lost between edges; the chains'
# ports are numbered from first_chain on
proc scan_stitch_chains {in_pattern out_pattern chain_count strip_height {first_chain 0}} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            lappend flops [list $inst $x $y]
        }
    }
    if {[llength $flops] < $chain_count} {
        error "scan: [llength $flops] scan flops for $chain_count chains"
    }

    set chains {}
    for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
        set in [$block findBTerm [format $in_pattern $chain]]
        set out [$block findBTerm [format $out_pattern $chain]]
        if {$in eq "NULL" || $out eq "NULL"} {
            error "scan: ports of chain $chain are missing"
        }
        set box [$in getBBox]
        lappend chains [list $chain [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    set chains [lsort -real -index 1 $chains]

    set by_y [lsort -real -index 2 $flops]
    set total [llength $by_y]
    set lengths {}
    for {set band 0} {$band < $chain_count} {incr band} {
        set chain [lindex $chains $band 0]
        set members [lrange $by_y [expr {$band * $total / $chain_count}] [expr {($band + 1) * $total / $chain_count - 1}]]
        set falling {}
        set rising {}
        foreach flop $members {
            if {[string match SDFL* [[[lindex $flop 0] getMaster] getName]]} {
                lappend falling $flop
            } else {
                lappend rising $flop
            }
        }
        set order [concat [serpentine $falling $strip_height] [serpentine $rising $strip_height]]

        set previous [port_net [format $in_pattern $chain]]
        set index 0
        foreach flop $order {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [net_of $output]
            if {$previous eq ""} {
                set previous [odb::dbNet_create $block "scan_chain${chain}_$index"]
                $output connect $previous
            }
            incr index
        }
        scan_take_over_output [format $out_pattern $chain] $previous
        lappend lengths [llength $order]
    }
    puts "scan: $chain_count chains of [join $lengths {, }] flops"
    return $lengths
}

# the scan output leaves its tie cell or other driver for the chain's end;
# logic that then drives nothing is removed
proc scan_take_over_output {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old [net_of $bterm]
    $bterm disconnect
    $bterm connect $net
    if {$old ne ""} {
        remove_dead_driver $old
    }
}

proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} {
        return
    }
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [net_of $iterm] ne "" && [$iterm getNet] ne $net} {
                return
            }
        }
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [net_of $iterm] ne ""} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_driver $input
        }
    }
}
