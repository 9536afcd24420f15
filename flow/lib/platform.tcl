# technology, cells of every threshold and the macros named in MACROS,
# with Liberty of one corner (SS, TT or FF)
proc read_platform {corner} {
    set platform $::env(PLATFORM_DIR)
    set thresholds $::env(VT_ORDER)

    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $thresholds {
        set tag [string map {VT {}} $vt]
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $::env(MACROS) {
        read_lef $platform/lef/$macro.lef
    }

    foreach vt $thresholds {
        foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
            read_liberty $file
        }
    }
    # the macros have a typical view only, and the run-time copies carry no
    # internal power
    foreach macro $::env(MACROS) {
        read_liberty $::env(MACRO_LIB_DIR)/$macro.lib
    }

    source $platform/setRC.tcl
}

proc make_platform_tracks {} {
    source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
}
