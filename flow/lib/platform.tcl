# technology, cells of every threshold and the macros named in MACROS, with
# Liberty of one corner (SS, TT or FF), or of the corners in CORNERS where
# that is set
proc read_platform {corner} {
    set platform $::env(PLATFORM_DIR)
    set thresholds $::env(VT_ORDER)
    set corners $corner
    if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)]} {
        set corners $::env(CORNERS)
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }

    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $thresholds {
        set tag [string map {VT {}} $vt]
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $::env(MACROS) {
        read_lef $platform/lef/$macro.lef
    }

    foreach corner $corners {
        set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        # the oldest issue of each family, as the platform's own lists name
        foreach vt $thresholds {
            set families {}
            foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
                regexp {asap7sc7p5t_([A-Z]+)_} [file tail $file] -> family
                if {$family ni $families} {
                    lappend families $family
                    read_liberty {*}$scene $file
                }
            }
        }
        # the macros have a typical view only, and the run-time copies carry
        # no internal power
        foreach macro $::env(MACROS) {
            read_liberty {*}$scene $::env(MACRO_LIB_DIR)/$macro.lib
        }
    }

    source $platform/setRC.tcl
}

proc make_platform_tracks {} {
    source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
}

# filler and decap cells of every threshold in use, widest last
proc platform_fillers {} {
    set fillers {}
    foreach vt $::env(VT_ORDER) {
        set tag [string map {VT {}} $vt]
        foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
            lappend fillers ${cell}_ASAP7_75t_$tag
        }
    }
    return $fillers
}
