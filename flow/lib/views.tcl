# LEF abstract of a block with M1 to M5 closed and M6 closed but for the
# given bands, which the parent routes across; pin_reach microns at the west
# edge stay open for the wires to the pins
proc write_block_abstract {file die_width die_height open_bands pin_reach} {
    set raw [file rootname $file].raw.lef
    write_abstract_lef -bloat_occupied_layers $raw
    set channel [open $raw]
    set text [read $channel]
    close $channel

    set rectangles {}
    set bottom 0.0
    foreach band [lsort -real -index 0 $open_bands] {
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
    set replaced [regsub {(\n\s*LAYER M6 ;\n)\s*RECT[^\n]*\n} $tail "\\1[join $rectangles \n]\n" tail]
    if {$obstructions < 0 || $replaced != 1} {
        error "abstract: no single M6 obstruction in $raw"
    }
    foreach layer {M1 M2 M3 M4 M5} {
        if {![regexp "\n\\s*LAYER $layer ;\n\\s*RECT\\s+0 0 " $tail]} {
            error "abstract: $layer is not closed over the whole block in $raw"
        }
    }
    set channel [open $file w]
    puts -nonewline $channel [string range $text 0 [expr {$obstructions - 1}]]$tail
    close $channel
}
