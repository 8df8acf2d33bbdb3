source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ROUTED_DB)

# The port budgets take their reference register from the clock arrivals when the constraints are read, as in
# sign-off, so the wires are extracted first.
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics {*}$extraction
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
read_scenes {func shift capture}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach net [get_nets macro_clock_*] {
    route_on_layers [expr {[string match *_trunk [get_name $net]] ? $macro_branch_layers : $macro_pin_layers}] $net
}
set out $::env(STAGE_DIR)
set summary $out/summary.rpt
file delete $summary

# FIGURES OF A ROUND
# Router markers, then the negative slack summed over every scene, setup and hold, on extracted wires.
proc router_markers {file} {
    write_route_markers $file
    set report [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    return $count
}

proc negative_slack {} {
    set total 0.0
    foreach scene [get_scenes] {
        set total [expr {$total + [total_negative_slack -max -scene $scene] + [total_negative_slack -min -scene $scene]}]
    }
    return $total
}

proc limit_violations {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    regexp -all -line {VIOLATED} $text
}

# The routed database stands as the result until a round improves on it. Databases are written before each
# extraction, which drops the router's patches.
file copy -force $::env(ROUTED_DB) $out/$design.odb
write_def $out/$design.def

extract_parasitics {*}$extraction
report_scenes routed $summary
set markers_before [router_markers $out/drc_before.rpt]
set slack_before [negative_slack]
set limits_before [limit_violations]

# REPAIR
# Timing and limits are repaired on extracted wires, routed again and extracted again; the router then mends its
# last markers. The whole round is a trial that is taken back unless it leaves the design better.
# Hold is repaired here alone, where the parasitics are final. The repair may take the HB delay cells, which the
# platform bars with the other small cells, since one of them does the work of several buffers.
trial_begin
unset_dont_use $hold_cells

# SCAN INPUT DELAY
# The hand-off's resolved shift constraints time each group's scan inputs against one register clock pin, which
# on the narrow slice stands up to 33 ps ahead of the group's mean at FF, where sign-off takes the mean. A slice
# that sets scan_in_delay gives every scan input a string of delay cells beside its first load ahead of the
# repair, long enough that the repair adds none there and the margin stays.
lassign $scan_in_delay scan_in_delay_cell scan_in_delay_count
if {$scan_in_delay_cell ne ""} {
    foreach port [get_ports scan_in*] {
        set net [get_nets -of_objects $port]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set box [[[sta::sta_to_db_pin [lindex $loads 0]] getInst] getBBox]
        set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        for {set cell 0} {$cell < $scan_in_delay_count} {incr cell} {
            insert_buffer -buffer_cell $scan_in_delay_cell -net [get_name $net] -buffer_name scan_in_delay \
                -location $location
        }
    }
    set scan_in_cells [get_cells scan_in_delay*]
    set_dont_touch $scan_in_cells
    puts "scan inputs: [llength $scan_in_cells] delay cells $scan_in_delay_cell"
}

repair_on_routes $setup_margin $hold_margin $extraction
set_dont_use $hold_cells
mend_routes
set markers_after [router_markers $out/drc.rpt]
write_db $out/candidate.odb
write_def $out/candidate.def
extract_parasitics {*}$extraction
set slack_after [negative_slack]
set limits_after [limit_violations]

set better [expr {$markers_after <= $markers_before && $limits_after <= $limits_before && $slack_after >= $slack_before
    && ($markers_after < $markers_before || $limits_after < $limits_before || $slack_after > $slack_before)}]
set verdict [format "eco: markers %d -> %d, limit violations %d -> %d, negative slack %.1f -> %.1f ps" \
    $markers_before $markers_after $limits_before $limits_after $slack_before $slack_after]
if {$better} {
    trial_end 1
    file rename -force $out/candidate.odb $out/$design.odb
    file rename -force $out/candidate.def $out/$design.def
    puts "$verdict, kept"
} else {
    trial_end 0
    extract_parasitics {*}$extraction
    file copy -force $out/drc_before.rpt $out/drc.rpt
    file delete $out/candidate.odb $out/candidate.def
    puts "$verdict, taken back"
}
set record [open $summary a]
puts $record "$verdict, [expr {$better ? {kept} : {taken back}}]"
close $record
report_scenes final $summary

# REPORTS
report_clock_skew > $out/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $out/hold.rpt
report_design_area
