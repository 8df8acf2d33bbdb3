# LIBRARIES OF ONE CORNER
# A timing session of its own loads one corner's cells and the macros' single view, which serves every corner. With
# a second corner in the session, a generated clock's latency mixes them and a fast view gets the slow clock-to-output.
proc read_corner_libraries {corner} {
    set libraries {}
    foreach vt $::env(VTS) {
        lappend libraries {*}[lsort [glob $::platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]]
    }
    foreach macro $::env(MACROS) {
        lappend libraries $::platform/lib/NLDM/$macro.lib
    }
    foreach lib $libraries {
        read_liberty $lib
    }
    return $libraries
}
