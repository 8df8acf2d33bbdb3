source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
read_scenes {func shift capture}
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set out $::env(STAGE_DIR)
set summary $out/summary.rpt
file delete $summary

# TIMING ON THE ROUTED DESIGN
estimate_parasitics -global_routing
report_scenes before $summary

# REPAIR
# New and resized cells are placed between the routed ones, and only the nets that they touch are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# ROUTER VIOLATIONS
# Signal nets named in the router's last report lose their wires and are routed afresh with the changed nets.
detailed_route -check_only -output_drc $out/drc_before.rpt
set report [open $out/drc_before.rpt]
set marked {}
foreach {- name} [regexp -all -inline {net:(\S+)} [read $report]] {
    if {$name in {VDD VSS} || $name in $marked} continue
    lappend marked $name
}
close $report
foreach name $marked {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $marked] nets with violations routed again"
detailed_route -output_drc $out/drc.rpt -verbose 1
estimate_parasitics -global_routing
report_scenes after $summary

# REPORTS
report_clock_skew > $out/skew.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $out/hold.rpt
report_design_area

# RESULTS
write_db $out/$design.odb
write_def $out/$design.def
