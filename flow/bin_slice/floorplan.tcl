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
    return [expr {round($value / $step) * $step}]
}

# lane of a macro or cell by its instance name, or -1 outside the lanes
proc lane_of {name} {
    if {[regexp -nocase {lanes?[^0-9a-z.]{0,3}([0-3])\M} $name -> lane]} {
        return $lane
    }
    return -1
}

# areas
set cell_area 0.0
set lane_area {0.0 0.0 0.0 0.0}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set lane [lane_of [$inst getName]]
    if {$lane >= 0} {
        lset lane_area $lane [expr {[lindex $lane_area $lane] + $area}]
    }
}
set scan_growth [scan_area_growth]
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# outline: cells after scan, taps and macros fill 52% of a core 1.6 times
# as tall as wide; a row holds a tap every two tap distances and at each of
# about four ends, where the macro columns cut it
set utilization 0.52
set aspect 1.6
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_distance 25
set tap_pitch [expr {2 * $tap_distance}]
set tap_area [expr {[microns [$tap_master getWidth]] * [microns [$tap_master getHeight]]}]
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
for {set pass 0} {$pass < 4} {incr pass} {
    set core_width [expr {sqrt($core_area / $aspect)}]
    set rows [expr {$aspect * $core_width / $row_height}]
    set taps [expr {$rows * (4 + $core_width / $tap_pitch)}]
    set core_area [expr {($cell_area + $scan_growth + $macro_area + $taps * $tap_area) / $utilization}]
}
set core_width [on_grid [expr {sqrt($core_area / $aspect)}] $site_width]
set core_height [on_grid [expr {$aspect * $core_width}] $row_height]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: cells %.1f um2, scan %.1f, macros %.1f, taps %.0f; core %.3f x %.3f um" \
    $cell_area $scan_growth $macro_area $taps $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
make_platform_tracks
set_routing_layers -signal $signal_layers

# macros: two columns of two lanes each, group buffers over bin-state
# macros, all facing west; the east column is flush with the core edge and
# the middle one splits the logic between the west band with lanes 0 and 1
# and lanes 2 and 3
set column_width 0.0
set column_height 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set lane [lane_of [$inst getName]]
    if {$lane < 0} {
        error "floorplan: no lane index in macro [$inst getName]"
    }
    set role [expr {[string match *128x64* [$master getName]] ? "group" : "state"}]
    if {[info exists macro($role,$lane)]} {
        error "floorplan: two $role macros in lane $lane"
    }
    set macro($role,$lane) $inst
    set column_width [expr {max($column_width, [microns [$master getWidth]])}]
}
foreach lane {0 1} {
    set column_height [expr {$column_height
        + [microns [[$macro(group,$lane) getMaster] getHeight]]
        + [microns [[$macro(state,$lane) getMaster] getHeight]]}]
}

set west_logic [expr {$cell_area - [lindex $lane_area 2] - [lindex $lane_area 3]}]
set east_logic [expr {[lindex $lane_area 2] + [lindex $lane_area 3]}]
if {$east_logic == 0.0} {
    puts "floorplan: no lane names among the cells, the logic is split 3 to 2"
    set west_logic 3.0
    set east_logic 2.0
}
set west_share [expr {$west_logic / ($west_logic + $east_logic)}]
puts [format "floorplan: logic west of the middle column %.0f um2, between the columns %.0f um2" $west_logic $east_logic]

# neither logic area may shrink below a third of the width left beside the
# macros, so that every row piece beside a column keeps its taps
set west_share [expr {min(max($west_share, 1 / 3.0), 2 / 3.0)}]
set logic_width [expr {$core_width - 2 * $column_width}]
set core_x $margin
set core_y $margin
set east_x [expr {$core_x + $core_width - $column_width}]

# the M5 straps cross both columns at the same place, about 1.7 um east of
# the group buffers' pin edge: the middle column stands a whole number of
# strap pitches west of the east one
set m5_pitch 5.376
set m5_strap_width 0.12
set m5_into_macro 1.728
set middle_x [expr {$core_x + $logic_width * $west_share}]
set middle_x [expr {$east_x - round(($east_x - $middle_x) / $m5_pitch) * $m5_pitch}]

# the columns stand in the middle of the height, or flush with the north
# edge where that leaves less than 14 um above and below, since shorter row
# pieces beside a macro get no taps; macro pins sit on M4 tracks when a
# column starts on a multiple of 0.048 um from the die's origin, and the core
# starts half a pitch off it
if {$column_height > $core_height} {
    error "floorplan: macro columns of $column_height um exceed the core height of $core_height um"
}
set column_gap [expr {($core_height - $column_height) / 2}]
if {$column_gap < 14.0} {
    set column_gap [expr {$core_height - $column_height}]
}
set column_y [expr {floor(($core_y + $column_gap) / 0.048 + 1e-6) * 0.048}]
foreach {column_x lanes} [list $middle_x {0 1} $east_x {2 3}] {
    set top [expr {$column_y + $column_height}]
    foreach role {group state} {
        foreach lane $lanes {
            set inst $macro($role,$lane)
            set master [$inst getMaster]
            set height [microns [$master getHeight]]
            set x [expr {$column_x + $column_width - [microns [$master getWidth]]}]
            set top [expr {$top - $height}]
            place_macro -macro_name [$inst getName] -location [list $x $top] -orientation R0 -exact
            $inst setPlacementStatus FIRM
        }
    }
}

# taps on rows cut around the macros
set halo_x 2.16
set halo_y 1.08
tapcell -distance $tap_distance -tapcell_master [$tap_master getName] -endcap_master [$tap_master getName] \
    -halo_width_x $halo_x -halo_width_y $halo_y

# M6 plan: in every period of 96 tracks the lowest 32 are kept for the top's
# wires and carry nothing of the slice; the supply straps lie in the rest
set m6_pitch 0.064
set m6_offset 0.016
set band_period 96
set band_tracks 32
set m6_layer [[ord::get_db_tech] findLayer M6]
set m6_keep_bands {}
set track_count [expr {int(($die_height - $m6_offset) / $m6_pitch) + 1}]
for {set first 0} {$first < $track_count} {incr first $band_period} {
    set last [expr {min($first + $band_tracks, $track_count) - 1}]
    set low [expr {max(0.0, $m6_offset + $first * $m6_pitch - $m6_pitch / 4)}]
    set high [expr {min($die_height, $m6_offset + $last * $m6_pitch + $m6_pitch / 4)}]
    lappend m6_keep_bands [list $low $high]
    odb::dbObstruction_create $block $m6_layer 0 [ord::microns_to_dbu $low] \
        [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $high]
}

# power grid: rails on M1 and M2, M5 straps across the macros' M4 stripes,
# and M6 straps, which are the slice's supply pins, between the kept bands
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set m5_strap_track [expr {round(($east_x + $m5_into_macro - 0.012) / 0.048)}]
set m5_strap_offset [expr {fmod(0.012 + $m5_strap_track * 0.048 - $core_x, $m5_pitch)}]
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_vdd_track 58
set m6_strap_offset [expr {$m6_offset + $m6_vdd_track * $m6_pitch - $core_y}]
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_pitch -offset $m5_strap_offset -starts_with POWER

# a second set of M5 straps half a pitch over; with one set, a bin-state
# macro met a single strap pair and the rails between the columns ran 5.4 um
# from strap to strap, and both showed as hot spots at the virus load
set m5_fill_offset [expr {$m5_strap_offset + $m5_pitch / 2}]
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_pitch -offset $m5_fill_offset -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch [expr {$band_period * $m6_pitch}] -offset $m6_strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.08 0.322}

define_pdn_grid -name macros -macro -cells {fakeregfile_.*} -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# pins: all on the west edge on M6, clear of the kept bands and the straps;
# the clock comes in at mid-height
set pin_excludes {top:* bottom:* right:*}
foreach band $m6_keep_bands {
    lappend pin_excludes "left:[format %.3f [lindex $band 0]]-[format %.3f [lindex $band 1]]"
}
set strap_low [expr {$m6_strap_width / 2 + $m6_pitch}]
set strap_high [expr {$m6_strap_spacing + 1.5 * $m6_strap_width + $m6_pitch}]
for {set centre [expr {$core_y + $m6_strap_offset}]} {$centre < $die_height} {set centre [expr {$centre + $band_period * $m6_pitch}]} {
    lappend pin_excludes "left:[format %.3f [expr {$centre - $strap_low}]]-[format %.3f [expr {min($die_height, $centre + $strap_high)}]]"
}
proc clock_track_free {track} {
    set position [expr {$track % $::band_period}]
    return [expr {$position >= $::band_tracks + 2 && $position < $::band_period - 2
                  && ($position < $::m6_vdd_track - 5 || $position > $::m6_vdd_track + 11)}]
}
set middle_track [expr {int(round(($die_height / 2 - $m6_offset) / $m6_pitch))}]
for {set step 0} {$step < $band_period} {incr step} {
    if {[clock_track_free [expr {$middle_track + $step}]]} {
        set clock_track [expr {$middle_track + $step}]
        break
    }
    if {[clock_track_free [expr {$middle_track - $step}]]} {
        set clock_track [expr {$middle_track - $step}]
        break
    }
}
place_pin -pin_name clk -layer M6 -location [list 0 [expr {$m6_offset + $clock_track * $m6_pitch}]] -force_to_die_boundary

set exclude_options {}
foreach region $pin_excludes {
    lappend exclude_options -exclude $region
}
place_pins -hor_layers M6 -ver_layers M5 {*}$exclude_options

# scan flops in place of the plain ones; the chains follow a first placement
scan_replace_flops scan_en

# settings that the floorplan check and the slice's LEF view read
set plan [open $results/2_floorplan.plan.tcl w]
foreach name {utilization aspect core_width core_height margin die_width die_height
              tap_distance halo_x halo_y middle_x east_x column_y column_width column_height
              m6_pitch m6_offset band_period band_tracks m6_keep_bands
              m6_strap_width m6_strap_spacing m6_strap_offset m5_pitch m5_strap_width m5_strap_offset m5_fill_offset} {
    set value [set $name]
    if {$name eq "m6_keep_bands"} {
        set value [lmap band $value {format "%.4f %.4f" {*}$band}]
    } elseif {![string is integer -strict $value]} {
        set value [format %.4f $value]
    }
    puts $plan [list set $name $value]
}
close $plan

report_stage_design 2_floorplan
save_stage 2_floorplan
