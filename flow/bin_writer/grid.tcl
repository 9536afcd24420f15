add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump array of the package, 50 um pitch, centred on the die, VDD and VSS
# alternating in both directions
set bump_pitch 50.0
set bump_pad 16.0
set bump_columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
set bump_rows [expr {int(($die_height - $bump_pad) / $bump_pitch) + 1}]
set first_bump_x [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set first_bump_y [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

# strip grid: rails, M5 and M6 straps, then M7 over the whole block
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 0.54
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35

# mesh above: each strap pair straddles a bump column or row, so every bump
# sits over straps of both nets; straps this wide need 1 um of spacing
set mesh_width 2.0
set mesh_pitch 6.25
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
# the offsets of these straps count from the die's corner
set mesh_shift [expr {$mesh_pitch / 4 + $mesh_width / 2}]
set mesh_x [expr {fmod($first_bump_x - $mesh_shift + 10 * $mesh_pitch, $mesh_pitch)}]
set mesh_y [expr {fmod($first_bump_y - $mesh_shift + 10 * $mesh_pitch, $mesh_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset $mesh_y -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset $mesh_x -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# default via arrays between these straps break the spacing of the cuts
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
# the rows in the channels between columns have M5 straps but no M6
add_pdn_connect -grid top -layers {M5 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices: their M6 supply pins meet the M7 straps
define_pdn_grid -name slices -macro -cells bin_slice -voltage_domains CORE -halo 0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# the M6 tracks over the slices are the top's signal bands, and the slices'
# M6 pins are reached through the channels west of them, so blockages that
# stand only while the grid is built keep the M6 straps off both and the M5
# straps off the slices
set blockages {}
set reach [ord::microns_to_dbu $channel]
foreach inst $slices {
    set box [$inst getBBox]
    lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
        [expr {[$box xMin] - $reach}] [$box yMin] [$box xMax] [$box yMax]]
    lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

# drop analysis sources: each bump feeds the M9 straps of its net under its
# pad, at the height of its centre
set m9 [[ord::get_db_tech] findLayer M9]
foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $m9} {
                lappend straps($net) [list [microns [$wire xMin]] [microns [$wire xMax]]]
            }
        }
    }
    set sources($net) {}
}
for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x [expr {$first_bump_x + $column * $bump_pitch}]
        set y [expr {$first_bump_y + $row * $bump_pitch}]
        set found 0
        foreach strap $straps($net) {
            lassign $strap low high
            if {$high > $x - $bump_pad / 2 && $low < $x + $bump_pad / 2} {
                lappend sources($net) [format {["M9", %.3f, %.3f]} [expr {($low + $high) / 2}] $y]
                incr found
            }
        }
        if {!$found} {
            error "grid: no $net strap on M9 under the bump at $x $y"
        }
    }
}
set sources_file [open $results/2_floorplan.bumps.toml w]
foreach net {VDD VSS} {
    puts $sources_file "sources.$net = \[[join $sources($net) {, }]\]"
}
close $sources_file
puts [format "grid: %d x %d bumps from %.3f %.3f, %d VDD and %d VSS sources" \
    $bump_columns $bump_rows $first_bump_x $first_bump_y [llength $sources(VDD)] [llength $sources(VSS)]]
