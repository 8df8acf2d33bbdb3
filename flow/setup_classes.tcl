# SETUP ENDPOINTS BY CLASS
# Reads a routed database with its parasitics at one corner, in the functional mode of the grade that GRADE names,
# and writes every endpoint whose worst setup slack is under SETUP_LIMIT ps, with the startpoint, the clocks and the
# data arrival of its worst path. flow/setup_classes.py sorts them into the classes of the plan.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corner_libraries.tcl]
source $::env(LAYOUT_HOOKS)

set_thread_count $threads
set corner [string toupper $::env(CORNER)]
set mode func
set limit $::env(SETUP_LIMIT)

# One corner is loaded per session, because a second corner's latencies leak into the generated clocks.
set libraries [read_corner_libraries $corner]

read_db $::env(LAYOUT_DB)
read_spef $::env(LAYOUT_SPEF)
# The scene is made before the constraints are read, because the port budgets count from the registers of the
# scenes that exist.
set ::clock_tree_built 1
set scene ${mode}_[string tolower $corner]
set_mode $mode
define_scene $scene -mode $mode -liberty $libraries
read_sdc [file join $::env(CONSTRAINTS_DIR) $mode.sdc]
set_propagated_clock [all_clocks]

proc ps {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}

proc point_name {pin} {
    set name [get_full_name $pin]
    expr {[string first / $name] >= 0 ? [file dirname $name] : $name}
}

set out [open $::env(REPORT).part w]
puts $out [join {endpoint slack_ps startpoint launch capture data_ps} \t]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $limit -sort_by_slack] {
    if {[$path is_unconstrained]} continue
    set source [$path source_clk]
    set target [$path target_clk]
    puts $out [join [list [get_full_name [$path pin]] [ps [$path slack]] [point_name [$path startpoint]] \
        [expr {$source eq "NULL" ? "-" : [get_name $source]}] [expr {$target eq "NULL" ? "-" : [get_name $target]}] \
        [ps [$path data_arrival_time]]] \t]
    incr count
}
close $out
file rename -force $::env(REPORT).part $::env(REPORT)
puts [format "setup classes: grade %s, %s %s, %d endpoints under %s ps, WNS %s ps, TNS %s ps" $::env(GRADE) $mode \
    [string tolower $corner] $count $limit [format %.1f [worst_slack -max -scene $scene]] [format %.1f [total_negative_slack -max -scene $scene]]]
