source [file join [file dirname [info script]] setup.tcl]

read_db $::env(PLACE_DB)
read_constraints func
set block [ord::get_db_block]
set out $::env(STAGE_DIR)
set modes {func shift capture}

# CLOCK WIRES
set_wire_rc -clock -layer $clock_wire_layer

# ROOT MULTIPLEXERS
# The placer leaves the core root multiplexers wherever their few pins pull them. They go under the clk_core pin,
# so that the four core trees start from one point and balance against each other.
set clock_pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set mux_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set mux_y [expr {[$clock_pin yMin] - [ord::microns_to_dbu $root_mux_drop]}]
foreach inst [$block getInsts] {
    if {![string match u_clk_ctrl.u_mux_core* [$inst getName]]} continue
    $inst setLocation $mux_x $mux_y
    $inst setPlacementStatus PLACED
}
detailed_placement

# MACRO CLOCK PINS
# The tree builder would balance the SRAMs with the flops. Their clock pins come off the net here and go back on
# branches of their own once the tree is built.
set macro_roots [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set term [$inst findITerm $macro_clock_pin]
    dict lappend macro_roots [[$term getNet] getName] $inst
    $term disconnect
}

# TABLE CLOCK ROOT
# The association table gets a root of its own beside the field, fed from its group's root net. The long wire
# from the root multiplexer is then common to the table macros and the flops that drive them.
proc new_cell {master name x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

dict for {root_name macros} $macro_roots {
    if {[[[lindex $macros 0] getMaster] getName] eq $table_master} {
        set table_group_root [$block findNet $root_name]
    }
}
lassign [macro_span $table_master] field_west field_south field_east field_north
set root_master [[ord::get_db] findMaster $table_root_buffer]
set root_x [expr {[ord::microns_to_dbu [expr {$field_west - $table_root_offset}]] - [$root_master getWidth]}]
set root_y [ord::microns_to_dbu [expr {($field_south + $field_north) / 2}]]
set table_root [new_cell $table_root_buffer table_clock_root $root_x $root_y]
set table_clock [odb::dbNet_create $block table_clock]
[$table_root findITerm A] connect $table_group_root
[$table_root findITerm Y] connect $table_clock
set table_cells [list $table_root]

# Stages beside the root take the flops below the macro branches.
set flop_clock $table_clock
for {set stage 1} {$stage <= $table_flop_stages} {incr stage} {
    set root_x [expr {$root_x - [$root_master getWidth]}]
    set buffer [new_cell $table_root_buffer table_flop_clock_${stage}_buffer $root_x $root_y]
    set net [odb::dbNet_create $block table_flop_clock_${stage}]
    [$buffer findITerm A] connect $flop_clock
    [$buffer findITerm Y] connect $net
    set flop_clock $net
    lappend table_cells $buffer
}

foreach term [$table_group_root getITerms] {
    if {![string match u_assoc_table.* [[$term getInst] getName]]} continue
    $term disconnect
    $term connect $flop_clock
}
detailed_placement
set_dont_touch [get_cells [lmap cell $table_cells { $cell getName }]]

# CLOCK TREES
set_cts_config -buf_list $cts_buffers -root_buf $cts_root_buffer
build_clock_trees $cts_max_slew $cts_max_skew $cts_cluster_size $cts_cluster_diameter
detailed_placement

# PASS_IN REGISTERS
# The pass_in budget has no minimum delay, so hold at these registers needs their late clock ahead of the early
# mean that the budget counts from. Leaves that clock mostly pass_in registers hang one level higher in their tree,
# which clocks them one buffer early and keeps them well inside the port skew that sign-off allows.
set raised 0
foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf_* [$leaf getName]]} continue
    set net [[$leaf findITerm Y] getNet]
    set sinks [lmap term [$net getITerms] { expr {[$term isInputSignal] ? [[$term getInst] getName] : [continue]} }]
    set bus [llength [lsearch -all -glob $sinks $pass_in_registers]]
    if {$bus == 0 || $bus < $pass_in_leaf_share * [llength $sinks]} continue
    set parent [[[$leaf findITerm A] getNet] getFirstOutput]
    if {$parent eq "NULL" || ![string match clkbuf_* [[$parent getInst] getName]]} continue
    set upper [[[$parent getInst] findITerm A] getNet]
    set lower [[$leaf findITerm A] getNet]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $upper
    incr raised
    if {[llength [$lower getITerms]] == 1} {
        odb::dbInst_destroy [$parent getInst]
        odb::dbNet_destroy $lower
    }
}
puts "pass_in leaves raised one level: $raised"

# MACRO CLOCK BRANCHES
# A strong driver beside the root multiplexer feeds one buffer at each macro over M6 and M7. Table macros of the
# second and third columns face channels without rows, so their buffers stand in the rows west of the field and
# drive across the first column.
# Table macros instead take one buffer per row of the field, on the net ahead of the buffer that feeds the table
# root, so that the macro clocks switch with the table root instead of one stage after it. Hung on the table root's
# own input net, the nine branches loaded the buffer above the whole group-2 tree and made group 2 late by about
# 14 ps at SS.
set field_west [ord::microns_to_dbu $field_west]
set branch_cells $table_cells
set table_leaf [[[[$table_root findITerm A] getNet] getFirstOutput] getInst]
if {![string match clkbuf_* [$table_leaf getName]]} {
    error "table clock root: fed by [$table_leaf getName], not by a buffer of the group's tree"
}
set table_feed [[$table_leaf findITerm A] getNet]
set table_rows [dict create]
dict for {root_name macros} $macro_roots {
    set root [$block findNet $root_name]
    if {$root_name ne [$table_group_root getName]} {
        set multiplexer [[$root getFirstOutput] getInst]
        set driver [new_cell $macro_branch_driver macro_clock_${root_name}_driver {*}[$multiplexer getLocation]]
        set trunk [odb::dbNet_create $block macro_clock_${root_name}_trunk]
        [$driver findITerm A] connect $root
        [$driver findITerm Y] connect $trunk
        route_on_layers $macro_branch_layers [get_nets [$trunk getName]]
        lappend branch_cells $driver
    }

    foreach macro $macros {
        set pin_box [[$macro findITerm $macro_clock_pin] getBBox]
        set x [expr {[$pin_box xMin] - [ord::microns_to_dbu 2.0]}]
        if {[[$macro getMaster] getName] eq $table_master} {
            set x [expr {$field_west - [ord::microns_to_dbu 3.0]}]
            set row [expr {round([ord::dbu_to_microns [$pin_box yMin]])}]
            if {![dict exists $table_rows $row]} {
                set driver [new_cell $table_root_buffer table_macro_clock_${row}_buffer \
                    [expr {$x - [ord::microns_to_dbu 3.0]}] [$pin_box yMin]]
                set net [odb::dbNet_create $block table_macro_clock_${row}]
                [$driver findITerm A] connect $table_feed
                [$driver findITerm Y] connect $net
                route_on_layers $macro_branch_layers [get_nets [$net getName]]
                lappend branch_cells $driver
                dict set table_rows $row $net
            }
            set trunk [dict get $table_rows $row]
        }
        set name [string map {. _ \[ _ \] _ \\ {}} [$macro getName]]
        set buffer [new_cell $macro_branch_buffer macro_clock_${name}_buffer $x [$pin_box yMin]]
        set local [odb::dbNet_create $block macro_clock_${name}]
        [$buffer findITerm A] connect $trunk
        [$buffer findITerm Y] connect $local
        [$macro findITerm $macro_clock_pin] connect $local
        route_on_layers $macro_pin_layers [get_nets [$local getName]]
        lappend branch_cells $buffer
    }
}
detailed_placement
set_dont_touch [get_cells [lmap cell $branch_cells { $cell getName }]]

source [file join [file dirname [info script]] scan_reorder.tcl]

# MODES AND CORNERS
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
read_scenes $modes
estimate_parasitics -placement

# MACRO CLOCK LEAD
# Each macro's clock is held against the mean clock of the flops that drive its inputs.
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

proc report_macro_leads {file} {
    set registers [all_registers -cells]
    set report [open $file w]
    set short 0
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
        set drivers [lmap cell [get_fanin -to $inputs -startpoints_only -only_cells] {
            if {$cell ni $registers || [get_property $cell ref_name] in $::env(MACROS)} continue
            get_pins [get_full_name $cell]/CLK
        }]
        set clock [get_pins $name/$::macro_clock_pin]
        set slow [expr {[mean_latency $drivers func_ss] - [clock_latency $clock func_ss]}]
        set fast [expr {[mean_latency $drivers func_ff] - [clock_latency $clock func_ff]}]
        if {$slow < $::macro_lead_slow || $fast < $::macro_lead_fast} {
            incr short
        }
        puts $report [format "%-44s lead_ss %6.1f lead_ff %6.1f drivers %d" $name $slow $fast [llength $drivers]]
    }
    puts $report "macros short of the lead ($::macro_lead_slow ps SS, $::macro_lead_fast ps FF): $short"
    close $report
}
report_macro_leads $out/macro_clock.rpt

# TIMING REPAIR
set summary $out/summary.rpt
file delete $summary
report_scenes tree $summary
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_scenes repaired $summary
report_clock_skew > $out/skew.rpt
report_clock_latency > $out/latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $out/hold.rpt
report_design_area

# RESULTS
write_db $out/$design.odb
write_def $out/$design.def
