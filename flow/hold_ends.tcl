source [file join [file dirname [info script]] setup.tcl]

# DATABASE, PARASITICS AND MODES
# The layout is timed as the ECO stage times it: every mode at SS and FF in one session, with the parasitics read
# before the constraints, whose port budgets pick their reference register from the arrivals at hand. They are
# read again after the constraints, whose loads the first reading does not see.
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] port_budgets.tcl]
read_scenes_on_wires {func shift capture} [list read_spef $::env(FINAL_SPEF)]
read_spef $::env(FINAL_SPEF)

# HOLD SLACK OF EVERY ENDPOINT
foreach scene [lmap scene [get_scenes] { get_name $scene }] {
    set out [open $::env(HOLD_ENDS)/$scene.tsv.part w]
    set count 0
    foreach path [find_timing_paths -scene $scene -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$path is_unconstrained]} continue
        puts $out [format "%s\t%.2f" [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
        incr count
    }
    close $out
    file rename -force $::env(HOLD_ENDS)/$scene.tsv.part $::env(HOLD_ENDS)/$scene.tsv
    puts [format "hold ends: %s, %d endpoints, hold WNS %.1f ps" $scene $count [worst_slack -min -scene $scene]]
}
