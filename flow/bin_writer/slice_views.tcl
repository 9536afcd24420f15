set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
foreach library {platform stage constraints} {
    source $flow_lib/$library.tcl
}

set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views
set_thread_count $::env(THREADS)
read_platform $corner
read_db $::env(SLICE_DB)
source $::env(SLICE_PLAN)

# outline, pins and supply straps from the slice's database; M1 to M5 are
# closed, and M6 is closed except the bands that the slice keeps for the top
if {$corner eq "SS"} {
    set raw $views/bin_slice.raw.lef
    write_abstract_lef -bloat_occupied_layers $raw
    set channel [open $raw]
    set text [read $channel]
    close $channel

    set pin_reach 0.2
    set bottom 0.0
    set rectangles {}
    foreach band $m6_keep_bands {
        lassign $band low high
        if {$low > $bottom} {
            lappend rectangles [format "     RECT  %.3f %.3f %.3f %.3f ;" $pin_reach $bottom $die_width $low]
        }
        set bottom $high
    }
    if {$bottom < $die_height} {
        lappend rectangles [format "     RECT  %.3f %.3f %.3f %.3f ;" $pin_reach $bottom $die_width $die_height]
    }
    set obstructions [string first "\n  OBS\n" $text]
    set tail [string range $text $obstructions end]
    set closed [regsub {(\n\s*LAYER M6 ;\n)\s*RECT[^\n]*\n} $tail "\\1[join $rectangles \n]\n" tail]
    if {$obstructions < 0 || $closed != 1} {
        error "slice views: no single M6 obstruction in $raw"
    }
    set text [string range $text 0 [expr {$obstructions - 1}]]$tail
    set channel [open $views/bin_slice.lef w]
    puts -nonewline $channel $text
    close $channel
}

# timing view of one corner, without port drivers, which a timing model
# would count into every arc; from a database with a clock tree the view
# carries the tree's latency
set port_drivers 0
set clock_tree_built [expr {[info exists ::env(SLICE_TREE)] && $::env(SLICE_TREE)}]
read_constraints $::env(SLICE_SDC)
estimate_parasitics -placement
write_timing_model -cell_name bin_slice -library_name bin_slice_$corner $views/bin_slice_$corner.lib
