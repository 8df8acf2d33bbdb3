source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] change_sites.tcl]

read_db $::env(SCAN_DB)
set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set records [file join [file dirname [info script]] change_records.py]
set start_def $::env(START_DEF)
set summary $out/4_summary.rpt
file delete $summary

proc read_lines {file} {
    set stream [open $file]
    set lines [lsearch -all -inline -not [split [read $stream] "\n"] {}]
    close $stream
    return $lines
}

# Nets whose pins differ from the start, or that are new, have their old wires taken away.
proc unroute {names} {
    set count 0
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

proc router_markers {file} {
    write_route_markers $file
    set report [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    return $count
}

# ROUTING SETUP
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach net [get_nets macro_clock_*] {
    route_on_layers [expr {[string match *_trunk [get_name $net]] ? $macro_branch_layers : $macro_pin_layers}] $net
}
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set route_layers [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]]

# CHANGED NETS
write_def $out/4_input.def
exec python3 $records compare $start_def $out/4_input.def --changed-nets $out/4_changed_nets.txt >@ stdout 2>@ stderr
file delete $out/4_input.def
set changed_nets [read_lines $out/4_changed_nets.txt]

# INCREMENTAL ROUTE
global_route -start_incremental
set unrouted [unroute $changed_nets]
global_route -end_incremental -congestion_report_file $out/4_congestion.rpt
puts "change route: [llength $changed_nets] changed nets, $unrouted of them had wires"
detailed_route -output_drc $out/4_drc_route.rpt {*}$route_layers -verbose 1
mend_routes
set markers [router_markers $out/4_drc.rpt]
puts "change route: $markers router markers after routing"
write_db $out/4_route.odb

# TIMING OF THE ROUTED CHANGE
# The extraction reaches the timer through its SPEF, which is read before the constraints, so that the port
# budgets take the register that sign-off takes, and again after them, for the loads that they set.
set extraction [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics {*}$extraction
write_spef $out/4_route.spef
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] port_budgets.tcl]
read_scenes_on_wires {func shift capture} [list read_spef $out/4_route.spef]
read_spef $out/4_route.spef
report_scenes routed $summary

# REPAIR LIMITS
# Only cells and nets of the change may be sized or buffered. Every cell of the start and every net that the
# change left alone is dont_touch, and so are clock nets, so that no clock leaf is buffered.
write_def $out/4_route.def
exec python3 $records compare $start_def $out/4_route.def --lists $out/4_route_lists.txt >@ stdout 2>@ stderr
file delete $out/4_route.def
set new_cells [dict create]
foreach line [read_lines $out/4_route_lists.txt] {
    lassign [split $line "\t"] key name
    if {$key eq "cells_added"} {
        dict set new_cells $name 1
    }
}
set open_nets [dict create]
foreach name $changed_nets {
    dict set open_nets $name 1
}
dict for {name flag} $new_cells {
    foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set open_nets [$net getName] 1
        }
    }
}
set kept_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept_cells
    }
}
set kept_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {![dict exists $open_nets [$net getName]] || [$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        incr kept_nets
    }
}
puts "change route: $kept_cells cells and $kept_nets nets dont_touch, [dict size $new_cells] cells and\
    [expr {[llength [$block getNets]] - $kept_nets}] nets open to repair"

# REPAIR
# Limits, setup and hold are repaired on the extracted wires with the flow's margins. The repair may take the HB delay
# cells, which the platform bars with the other small cells, as in the routed repair of the flow.
set before_repair [change_locations]
set net_pins [dict create]
foreach name [dict keys $open_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set net_pins $name [lsort [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]]
    }
}
repair_design
repair_setup_in_place $setup_margin
unset_dont_use $hold_cells
repair_hold_in_place $hold_margin
set_dont_use $hold_cells

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# PLACEMENT OF REPAIR CELLS
# New buffers and resized new cells take free sites near where the repair put them.
set to_place [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_repair $name]} {
        dict set to_place $name 1
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $before_repair $name] 3]} {
        dict set to_place $name 1
    }
}
set repair_nets [dict create]
dict for {name flag} $to_place {
    foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set repair_nets [$net getName] 1
        }
    }
}
dict for {name pins} $net_pins {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[lsort [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]] ne $pins} {
        dict set repair_nets $name 1
    }
}

change_index_sites [dict keys $to_place]
dict for {name flag} $to_place {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    change_take_site $inst [[$inst getMaster] getWidth] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]
}
set stream [open $out/4_fillers_removed.txt w]
puts $stream [join $change_fillers_removed "\n"]
close $stream
foreach name [dict keys $to_place] {
    dict unset before_repair $name
}
change_hold_start $to_place
detailed_placement
change_release_start
check_placement -verbose
set moved [change_moved_cells $before_repair]
if {[llength $moved]} {
    error "change route: [llength $moved] cells moved in legalization, such as [lindex $moved 0]"
}
puts "change route: [dict size $to_place] cells added or resized by repair, [llength $change_fillers_removed]\
    fillers removed for them"

# ROUTE AFTER REPAIR
global_route -start_incremental
set unrouted [unroute [dict keys $repair_nets]]
global_route -end_incremental -congestion_report_file $out/4_congestion_repair.rpt
puts "change route: [dict size $repair_nets] nets changed by repair, $unrouted of them had wires"
detailed_route -output_drc $out/4_drc_route_repair.rpt {*}$route_layers -verbose 1
mend_routes
set markers [router_markers $out/4_drc_repair.rpt]
puts "change route: $markers router markers after repair"
write_db $out/4_repair.odb
write_def $out/4_repair.def

# TIMING AND FIGURES
extract_parasitics {*}$extraction
write_spef $out/4_repair.spef
read_spef $out/4_repair.spef
report_scenes repaired $summary

# CLOCK LEAVES OF THE CHANGE
# The leaves that took new sinks are held to the tree's slew aim, on extracted wires.
set leaves [dict create]
dict for {name flag} $new_cells {
    set clock [[$block findInst $name] findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        dict set leaves [[$clock getNet] getName] 1
    }
}
set report [open $out/4_leaf_slews.rpt w]
puts $report [format "%-40s %6s %10s %10s" leaf sinks slew_ps limit_ps]
set over 0
foreach leaf [lsort [dict keys $leaves]] {
    set slew 0.0
    set sinks 0
    foreach term [[$block findNet $leaf] getITerms] {
        if {![$term isInputSignal]} continue
        set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
        incr sinks
    }
    if {$slew > $cts_max_slew} {
        incr over
    }
    puts $report [format "%-40s %6d %10.1f %10.1f" $leaf $sinks $slew $cts_max_slew]
}
close $report
puts "change route: [dict size $leaves] clock leaves with new sinks, $over over the slew aim"

report_clock_skew > $out/4_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/4_electrical.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack > $out/4_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $out/4_hold.rpt
exec python3 $records compare $start_def $out/4_repair.def --lists $out/4_figures_lists.txt > $out/4_figures.rpt 2>@ stderr
puts [join [read_lines $out/4_figures.rpt] "\n"]
set record [open $summary a]
puts $record "router markers $markers"
puts $record [join [read_lines $out/4_figures.rpt] "\n"]
close $record
