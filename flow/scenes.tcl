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
# A mode's scenes are made before its constraints are read. The port budgets measure the mean arrival in the
# scenes that exist when the constraints run, so a mode read first would count from the ideal edge, and one read
# later from another mode's arrivals.
proc read_scenes {modes} {
    foreach mode $modes {
        set_mode $mode
        define_scene ${mode}_ss -mode $mode -liberty $::corner_libraries(SS)
        define_scene ${mode}_ff -mode $mode -liberty $::corner_libraries(FF)
        read_constraints $mode
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }
    }
    set_mode [lindex $modes 0]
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
