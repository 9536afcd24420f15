source [file join [file dirname [info script]] setup.tcl]

read_verilog $results/1_synth.v
link_design $design
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc on_grid {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc below_grid {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

# outline from the slice's size: the strip, then four columns of slices
# behind plain channels, and a margin on the other three sides
# The margins north and south of the rows carry the links to the far slices
# of each row on M2, M4 and M6 beside the kept M6 bands over the first
# column, which alone overflowed at global route, so they are 16 um wide.
# The channels take the widest the plan allows, 12 um, because the repeaters
# of the links to the far slices stand in them.
set slice [[ord::get_db] findMaster bin_slice]
set slice_width [microns [$slice getWidth]]
set slice_height [microns [$slice getHeight]]
set strip_width [on_grid 20.0 $site_width]
set channel [below_grid 12.0 $site_width]
set row_channel [below_grid 12.0 $row_height]
set margin [on_grid 16.2 $row_height]
set edge 1.08
set core_width [on_grid [expr {$strip_width + 4 * ($channel + $slice_width) + $margin}] $site_width]
set core_height [on_grid [expr {2 * ($slice_height + $margin) + $row_channel}] $row_height]
set die_width [expr {$core_width + 2 * $edge}]
set die_height [expr {$core_height + 2 * $edge}]
puts [format "outline: slice %.3f x %.3f um, channel %.3f, strip %.3f; die %.3f x %.3f um" \
    $slice_width $slice_height $channel $strip_width $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $edge $edge [expr {$edge + $core_width}] [expr {$edge + $core_height}]]
make_platform_tracks
set_routing_layers -signal $signal_layers

# slices: south row 0 to 3, north row 4 to 7, slice s in column s mod 4
set first_column [expr {$edge + $strip_width + $channel}]
set south_row [expr {$edge + $margin}]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bin_slice"} {
        continue
    }
    if {![regexp {^u_slice([0-7])$} [$inst getName] -> index]} {
        error "floorplan: unexpected slice instance [$inst getName]"
    }
    set x [expr {$first_column + ($index % 4) * ($slice_width + $channel)}]
    set y [expr {$south_row + ($index / 4) * ($slice_height + $row_channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    $inst setPlacementStatus FIRM
    lappend slices $inst
}
if {[llength $slices] != 8} {
    error "floorplan: [llength $slices] slices instead of 8"
}

# rows everywhere outside the slices, the short pieces in the channels
# between columns too, which hold the repeaters of the links; each of those
# gets a tap at both ends
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 -halo_width_y 1.08 -row_min_width 4

# pins: stream, control and test on the west edge, the write master on the
# north edge above the strip and the first column; the core clock enters at
# the channel between the rows, where its trunk runs
set north_end [expr {$first_column + $slice_width}]
set_io_pin_constraint -pin_names [get_ports {axi_*}] -region top:0-$north_end
set_io_pin_constraint -pin_names [get_ports {prim_* ctl_* test_mode scan_* clk_ctl clk_test rst_*}] -region left:*
set trunk_y [expr {$south_row + $slice_height + $row_channel / 2}]
place_pin -pin_name clk_core -layer M6 -location [list 0 $trunk_y] -force_to_die_boundary
# Pins keep half a micron apart. At the least spacing the control port's
# pins, about 110, stood within 7 um of the west edge at the row channel,
# and their wires crowded the strip's M2 and M4 there; a quarter micron
# still left two single-track overflows among port wires beside the larger
# die's clock entry.
# No other pin stands within 8 um of the core clock's entry: the clock's
# root and the strip's first clock buffers stand there, at the row channel,
# and with port pins beside them the top's last global-route overflows were
# single tracks among port wires and clock nets (x 10 to 11 um, y 151 to
# 159 um).
set clock_entry_keep 8.0
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.5 \
    -exclude [format "left:%.2f-%.2f" [expr {$trunk_y - $clock_entry_keep}] [expr {$trunk_y + $clock_entry_keep}]]

source [file join [file dirname [info script]] grid.tcl]

# scan flops in place of the plain ones; the chains follow a first placement
scan_replace_flops scan_en

# the synthesized logic stays in the strip, the scan flops included, which
# are new instances; buffers of later steps are free
set strip [odb::dbRegion_create $block strip]
$strip setRegionType INCLUSIVE
odb::dbBox_create $strip [ord::microns_to_dbu $edge] [ord::microns_to_dbu $edge] \
    [ord::microns_to_dbu [expr {$edge + $strip_width}]] [ord::microns_to_dbu [expr {$edge + $core_height}]]
set strip_group [odb::dbGroup_create $strip strip]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
        $strip_group addInst $inst
    }
}

report_stage_design 2_floorplan
save_stage 2_floorplan
