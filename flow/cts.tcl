source [file join [file dirname [info script]] setup.tcl]

read_db $::env(PLACE_DB)
read_constraints func
set block [ord::get_db_block]
set out $::env(STAGE_DIR)
set modes {func shift capture}

# CLOCK WIRES
# Tree nets are routed on M5 and above, so they are estimated with M5's resistance rather than the platform's
# average.
set_wire_rc -clock -layer $clock_wire_layer

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, far ahead of the flops that drive them. Their clock
# pins come off the net here and go back on the register tree below, at the depth that gives them their lead.
set macro_roots [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set term [$inst findITerm $macro_clock_pin]
    dict set macro_roots [$inst getName] [$term getNet]
    $term disconnect
}

# CLOCK TREES
# The four core roots sit behind one port, so their trees are balanced against each other.
set_cts_config -buf_list $cts_buffers -root_buf $cts_root_buffer
clock_tree_synthesis -max_slew $cts_max_slew -max_skew $cts_max_skew -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -no_inverters
detailed_placement

# MODES AND CORNERS
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
read_scenes $modes
estimate_parasitics -placement

# MACRO CLOCK LEAD
proc clock_latency {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

proc mean_latency {pins scene} {
    set times [lmap pin $pins { clock_latency $pin $scene }]
    if {"" in $times} {
        error "no clock arrival at [lindex $pins [lsearch $times {}]] in $scene"
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Nets of the tree below a root, each with the buffer that drives it.
proc tree_nets {root} {
    set found [list $root]
    set todo [list $root]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found [$output getNet]
                    lappend todo [$output getNet]
                }
            }
        }
    }
    return $found
}

# Each macro gets two buffers of its own: a strong one beside the tree buffer that feeds it drives the long wire,
# and one beside the macro drives its pin. Tree nets are tried from the latest that could give the slow lead, and
# the first that gives both leads is kept, else the one with the largest lead.
set lead_report [open $out/macro_clock.rpt w]
set registers [all_registers -cells]
set short_leads 0
foreach name [dict keys $macro_roots] {
    set inst [$block findInst $name]
    set clock_term [$inst findITerm $macro_clock_pin]
    set drivers [lmap cell [get_fanin -to [get_pins -of_objects [get_cells $name] -filter "direction == input"] \
        -startpoints_only -only_cells] {
        if {$cell ni $registers || [get_property $cell ref_name] in $::env(MACROS)} continue
        get_pins [get_full_name $cell]/CLK
    }]
    set slow_mean [mean_latency $drivers func_ss]
    set fast_mean [mean_latency $drivers func_ff]

    set index [llength [$block getInsts]]
    set far [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_driver] macro_clock_${index}_far]
    set near [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] macro_clock_${index}_near]
    set wire [odb::dbNet_create $block macro_clock_${index}_wire]
    set local [odb::dbNet_create $block macro_clock_${index}_pin]
    [$far findITerm Y] connect $wire
    [$near findITerm A] connect $wire
    [$near findITerm Y] connect $local
    $clock_term connect $local
    set pin_box [$clock_term getBBox]
    $near setLocation [$pin_box xMin] [$pin_box yMin]
    $near setPlacementStatus PLACED
    set input [$far findITerm A]

    set candidates {}
    foreach net [tree_nets [dict get $macro_roots $name]] {
        set driver [$net getFirstOutput]
        set latency [clock_latency [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] func_ss]
        if {$latency eq "" || $latency > $slow_mean - $macro_lead_slow} continue
        lappend candidates [list $latency $net]
    }
    set best ""
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        set net [lindex $candidate 1]
        $far setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
        $far setPlacementStatus PLACED
        detailed_placement
        $input connect $net
        estimate_parasitics -placement
        set slow_lead [expr {$slow_mean - [clock_latency [get_pins $name/$macro_clock_pin] func_ss]}]
        set fast_lead [expr {$fast_mean - [clock_latency [get_pins $name/$macro_clock_pin] func_ff]}]
        if {$best eq "" || $fast_lead > [lindex $best 2]} {
            set best [list $net $slow_lead $fast_lead]
        }
        if {$fast_lead >= $macro_lead_fast && $slow_lead >= $macro_lead_slow} break
        $input disconnect
    }
    lassign $best net slow_lead fast_lead
    if {[$input getNet] eq "NULL"} {
        $far setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
        detailed_placement
        $input connect $net
        estimate_parasitics -placement
    }
    if {$fast_lead < $macro_lead_fast || $slow_lead < $macro_lead_slow} {
        incr short_leads
    }
    set line [format "%-48s net %-28s lead_ss %6.1f lead_ff %6.1f drivers %d" $name [$net getName] $slow_lead \
        $fast_lead [llength $drivers]]
    puts $line
    puts $lead_report $line
}
puts $lead_report "macros short of the lead: $short_leads"
close $lead_report
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
set summary $out/summary.rpt
file delete $summary
report_scenes tree $summary
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_scenes repaired $summary
report_clock_skew > $out/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $out/hold.rpt
report_design_area

# RESULTS
write_db $out/$design.odb
write_def $out/$design.def
