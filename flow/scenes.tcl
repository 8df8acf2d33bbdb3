# FAST LIBRARIES
# The session already holds the slow libraries. Each scene names its own files, so that no cell takes its delays
# from the other corner.
set macro_libraries [lmap macro $::env(MACROS) { file join $platform lib NLDM $macro.lib }]
foreach corner {SS FF} {
    set corner_libraries($corner) $macro_libraries
    foreach vt $::env(VTS) {
        lappend corner_libraries($corner) {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]]
    }
}
suppress_message STA 9719
foreach lib $corner_libraries(FF) {
    if {$lib ni $macro_libraries} {
        read_liberty $lib
    }
}

# MODES AND SCENES
# Every mode is timed at SS for setup and hold, and at FF for hold. Behind a built tree the clocks are propagated,
# and the constraints then take their port delays from the mean arrival at the registers.
# Each corner reads the constraints into a mode of its own, after its scene is made. The port budgets count from
# the register nearest the mean arrival over the scenes that exist when the constraints run. Read once for both
# corners, they took a register between the two means, and port paths at FF came out up to 8 ps kinder than in
# sign-off, which reads each corner alone. The fast scenes are therefore read first, on their own, where hold is
# decided, and the slow ones after them.
proc read_scenes {modes} {
    foreach corner {FF SS} {
        foreach mode $modes {
            set scene ${mode}_[string tolower $corner]
            set_mode $scene
            define_scene $scene -mode $scene -liberty $::corner_libraries($corner)
            read_constraints $mode
            if {[info exists ::clock_tree_built] && $::clock_tree_built} {
                set_propagated_clock [all_clocks]
            }
        }
    }
    set_mode [lindex $modes 0]_ss
}

proc report_scenes {stage file} {
    set out [open $file a]
    foreach scene [lmap scene [get_scenes] { get_name $scene }] {
        set line [format "%-14s %-9s setup_wns %8.1f setup_tns %10.1f hold_wns %8.1f hold_tns %10.1f" $stage $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        puts $line
        puts $out $line
    }
    close $out
}
