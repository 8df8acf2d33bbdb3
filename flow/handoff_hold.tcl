source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corner_libraries.tcl]

set_thread_count $threads
set corner [string toupper $::env(CORNER)]
set mode $::env(MODE)
# A view is a mode at one speed grade (func_1250, func_1125) or a test mode, which both grades share. The grade
# comes from GRADE, which constraints/grade.tcl reads.
set view $::env(VIEW)
set scene ${view}_[string tolower $corner]

# LIBRARIES OF THE CORNER
# One corner a session, because with a second corner loaded a divided clock takes the other corner's latency.
set libraries [read_corner_libraries $corner]

read_db $::env(FINAL_DB)
read_spef $::env(SPEF)

# CONSTRAINTS
# The handed-off constraints of the mode, whose port budgets name a fixed register clock pin. The committed files
# let at_mean_arrival pick that pin again in each session, and the pick changes with the corners loaded, so a
# report from them would not match what the chip times. One mode a session, because a mode read after others kept
# some of their settings.
set_mode $view
define_scene $scene -mode $view -liberty $libraries
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SUMMARY
set wns [worst_slack -min -scene $scene]
set tns [total_negative_slack -min -scene $scene]
set violations [sta::endpoint_violation_count min]
set summary [format "summary %-10s hold_wns %8.1f ps  hold_tns %9.1f ps  violations %d" $scene $wns $tns $violations]
puts $summary

# WORST PATHS
# One path for each endpoint. The worst of every group are gathered first, so that the overall worst are among them.
set worst 20
set ends [find_timing_paths -path_delay min -group_path_count $worst -endpoint_path_count 1 -sort_by_slack \
    -scenes $scene]
set ends [lrange $ends 0 [expr {$worst - 1}]]

set file $::env(REPORT)
set stream [open $file w]
puts $stream "$::env(HANDOFF_CELL) hold, view $view at $corner, [file tail $::env(SDC)] on the final layout with\
    [file tail $::env(SPEF)]"
puts $stream $summary
puts $stream "worst [llength $ends] paths, one for each endpoint"
puts $stream ""
close $stream
foreach end $ends {
    report_checks -from [get_property $end startpoint] -to [get_property $end endpoint] -path_delay min \
        -scenes $scene -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
}
